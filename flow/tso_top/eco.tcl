# tso_top ECO: the changed registers' new cones in the frozen top's routed database

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/$flow_block/checks.tcl
set step $::env(FLOW_STEP)
set eco_prefix $::env(ECO_NAME)

# A routed database with its own extracted parasitics, at the slow and fast corners
proc open_routed {stage} {
  open_stage $stage.odb {slow fast}
  set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
  read_spef $stage.spef
  read_constraints_on_tree
}

# The net that a reference of the cone data names: a new net, the output of a cell that the
# database keeps, a port, or a constant from a tie cell of its own
proc eco_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "cone data: no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${::eco_prefix}_[incr ::eco_open_outputs]_open]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    const {
      set cell [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${::eco_prefix}_tie[incr ::eco_ties]]
      set net [odb::dbNet_create $block ${::eco_prefix}_tie${::eco_ties}_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::eco_new_cells $tie
      return $net
    }
  }
  error "cone data: unknown reference $ref"
}

# Cells whose every output has lost its loads, and then their drivers, as far as logic goes.
# Registers, clock gates, macros, tie cells and cells without logic stay.
proc sweep_dead_cells {nets} {
  set removed {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
        || [string match "ICG*" [$master getName]] || [string match "TIE*" [$master getName]]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
          set busy 1
        }
      } else {
        lappend inputs $other
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [list [$driver getName] [$master getName]]
    foreach other $inputs {
      lappend ::eco_touched [$other getName]
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $other
      }
    }
    odb::dbInst_destroy $driver
    lappend nets {*}$inputs
  }
  return $removed
}

proc mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

# Centre of the cells already placed on a net, or "" if there are none
proc net_centre {net placed} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $placed [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [mean $xs] [mean $ys]]
}

if {$step eq "edit"} {
  open_routed $::env(ECO_START)
  source $::env(ECO_CONES)
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental

  # New cells and nets
  set eco_new_cells {}
  set eco_ties 0
  set eco_open_outputs 0
  set eco_touched {}
  foreach cell $eco_cells {
    lassign $cell name master source pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "could not make $name of $master"
    }
    lappend eco_new_cells $inst
  }
  foreach cell $eco_cells {
    lassign $cell name master source pins
    set inst [$block findInst $name]
    dict for {pin ref} $pins {
      set net [eco_net $ref]
      [$inst findITerm $pin] connect $net
      lappend eco_touched [$net getName]
    }
  }

  # The changed registers take their new next state. Their old drivers lose a load and are
  # swept where nothing else reads them.
  set swept_from {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    if {$name eq "port"} {
      error "cone data: an output port changed ($pin); the ECO step rewires register and macro inputs only"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend swept_from $old
    set net [eco_net $ref]
    $iterm connect $net
    lappend eco_touched [$old getName] [$net getName]
    puts "ECO: $name/$pin now on [$net getName], was on [$old getName]"
  }
  set removed [sweep_dead_cells $swept_from]
  puts "ECO: [llength $eco_new_cells] cells added, [llength $removed] swept"
  set report [open $flow_reports/$flow_stage.cells.rpt w]
  foreach inst $eco_new_cells {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach cell $removed {
    puts $report "removed [join $cell]"
  }
  close $report

  # Places of the new cells: each goes to the centre of the placed cells on its nets, taken
  # in rounds so that cells between new ones follow their neighbours. Every other cell is
  # locked while the placer makes the new ones legal.
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      dict set placed [$inst getName] 1
    }
  }
  set waiting $eco_new_cells
  while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set centre [net_centre $net $placed]
        if {$centre ne ""} {
          lappend xs [lindex $centre 0]
          lappend ys [lindex $centre 1]
        }
      }
      if {[llength $xs]} {
        $inst setLocation [mean $xs] [mean $ys]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $waiting]} {
      error "ECO: [llength $left] new cells have no placed neighbour"
    }
    set waiting $left
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies

  # Only the touched nets are routed again: their wires go, and the incremental global
  # route gives them new guides.
  set rerouted 0
  foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental
  route_detail

  save_stage $flow_stage
  read_extracted $flow_stage
  report_routing $flow_stage
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal}
}

if {$step eq "repair"} {
  open_routed $::env(ECO_FROM)
  report_corners ${flow_stage}_before
  flow_hook routed_repair $setup_margin $hold_margin

  save_stage $flow_stage
  read_extracted $flow_stage
  report_routing $flow_stage
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal ports}
}

if {$step eq "final"} {
  open_stage $::env(ECO_FROM).odb {slow fast}
  fill_and_check
  save_stage $flow_stage

  read_extracted $flow_stage
  read_constraints_on_tree
  report_clock_tree $flow_stage $clock_name {tx*_ready} {tx*_valid}
  set flow_clock_offset [report_clock_tree ${flow_stage}_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs]
  report_routing $flow_stage
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal clock routing ports}
}
