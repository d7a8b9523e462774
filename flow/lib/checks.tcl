# Stage checks: constraints, macro placement and supplies
#
# Each check returns a list of faults. finish_stage writes them to STAGE.checks.rpt, a line
# a check, and ends the stage with exit status 1 if any check found one.

# Every query of the SDC matched something
proc check_sdc {} {
  return [lmap query $::flow_unmatched { string cat "matches nothing: " $query }]
}

# Every endpoint and register clock pin is timed, with no loop or stray generated clock.
# Scan inputs are open until the chains are stitched, so this runs from then on.
proc check_timing {stage} {
  set report $::flow_reports/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  set text [drop_spare_clock_pins $text]
  if {$text ne ""} {
    return [list "timing setup: see [file tail $report]"]
  }
  return {}
}

# The spare flops' clock pins stand on their group's tie cell, so they are unclocked by
# design. They leave the list of unclocked pins, and nothing else does.
proc drop_spare_clock_pins {text} {
  set block [ord::get_db_block]
  set kept {}
  set section {}
  set section_dropped 0
  set dropped 0
  foreach line [concat [split $text \n] {{}}] {
    if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [string match "*unclocked*" [lindex $section 0]]} {
      set inst [$block findInst $name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {[string match spare_* $name] && $driver ne "NULL"
          && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        incr dropped
        incr section_dropped
        continue
      }
    }
    if {[regexp {^\S} $line] || $line eq ""} {
      # A section that listed only spare clock pins goes whole.
      if {[llength $section] > 1 || ([llength $section] == 1 && !$section_dropped)} {
        lappend kept {*}$section
      }
      set section {}
      set section_dropped 0
    }
    if {$line ne ""} {
      lappend section $line
    }
  }
  if {$dropped} {
    puts "timing setup: $dropped spare flop clock pins on tie cells left out"
  }
  return [string trim [join $kept \n]]
}

# Each macro is fixed, inside the core, on the manufacturing grid, in an allowed
# orientation and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::macro_orients} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  return $faults
}

# Every supply pin is on a supply net of its kind, and each supply net's grid is joined.
# Before legalization the cells stand off their rows, so only the grid itself is checked.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set faults {}
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 20} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open > 20} {
    lappend faults "[expr {$open - 20}] more supply pins are not on a supply net"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set error_file $::flow_reports/$::flow_stage.grid_$name.rpt
    set options [list -net $name -error_file $error_file]
    if {!$legal} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      lappend faults "grid of $name: $message"
    }
  }
  return $faults
}

# Port registers lie within the window around the mean clock arrival at every corner
proc check_clock {} {
  if {![info exists ::flow_clock_offset]} {
    return [list "no clock tree report"]
  }
  if {$::flow_clock_offset > $::clock_port_window} {
    return [list [format "a port register is %.1f ps from the mean clock arrival, over %.1f" \
      $::flow_clock_offset $::clock_port_window]]
  }
  return {}
}

# The routed design is free of router and antenna violations, and of wiring faults where the
# layout tool counts them
proc check_routing {} {
  set faults {}
  foreach {name label} {flow_drc_count "router violations" flow_antenna_count "antenna violations"} {
    if {![info exists ::$name]} {
      lappend faults "$label not counted"
    } elseif {[set ::$name] > 0} {
      lappend faults "[set ::$name] $label"
    }
  }
  if {[info exists ::flow_wiring_faults] && $::flow_wiring_faults > 0} {
    lappend faults "$::flow_wiring_faults wiring faults"
  }
  return $faults
}

# Violations listed in a report of the router's checker
proc drc_count {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Runs the checks named, writes STAGE.checks.rpt and stops the stage on a fault
# Signal ports that meet logic with no buffer of their own between. A clock's source port
# is left to the tree builder. A delay cell that hold repair put on an input counts as the
# port's buffer.
proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    set master [[[lindex $cells 0] getMaster] getName]
    if {[llength $cells] == 1 && ([string match BUF* $master] || [string match HB* $master])} continue
    lappend found [$bterm getName]
  }
  return $found
}

# Timing repair may take a port's buffer out or hang logic beside it, and sign-off wants a
# buffer at each port that switches: each bare port gets one back.
proc buffer_bare_ports {} {
  foreach port [bare_ports] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::kit_buffer -buffer_name port_buffer \
      -net_name port_buffer_net
    puts "port buffer at $port"
  }
}

proc check_port_buffers {} {
  return [lmap port [bare_ports] { list $port "meets logic with no buffer of its own" }]
}

# A check that a step of the stage asks for, run by finish_stage with those that the stage
# names
proc require_stage_check {check} {
  if {![info exists ::flow_required_checks] || $check ni $::flow_required_checks} {
    lappend ::flow_required_checks $check
  }
}

proc finish_stage {stage checks} {
  if {[info exists ::flow_required_checks]} {
    foreach check $::flow_required_checks {
      if {$check ni $checks} {
        lappend checks $check
      }
    }
  }
  set report [open $::flow_reports/$stage.checks.rpt w]
  set failed 0
  foreach check $checks {
    switch $check {
      sdc { set faults [check_sdc] }
      timing { set faults [check_timing $stage] }
      macros { set faults [check_macros] }
      supplies { set faults [check_supplies 0] }
      supplies_legal { set faults [check_supplies 1] }
      clock { set faults [check_clock] }
      routing { set faults [check_routing] }
      ports { set faults [check_port_buffers] }
      scan { set faults [check_scan $stage] }
      default { error "unknown check $check" }
    }
    if {[llength $faults]} {
      incr failed
      puts $report "FAIL $check"
      foreach fault $faults {
        puts $report "  $fault"
      }
    } else {
      puts $report "PASS $check"
    }
  }
  close $report
  if {$failed} {
    puts "stage $stage failed $failed of its checks: see $::flow_reports/$stage.checks.rpt"
    exit 1
  }
}
