# Stage reports: timing, area and utilization

# Areas in um2, with utilization counted as cells, taps and macros over the core
proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set areas [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] \
    cells 0.0 taps 0.0 macros 0.0 fill 0.0 cell_count 0 macro_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob -- [$master getType] {
      BLOCK* {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        dict incr areas macro_count
      }
      CORE_WELLTAP -
      ENDCAP* {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
      }
      CORE_SPACER {
        dict set areas fill [expr {[dict get $areas fill] + $area}]
      }
      default {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        dict incr areas cell_count
      }
    }
  }
  dict set areas utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] \
    + [dict get $areas macros]) / [dict get $areas core]}]
  return $areas
}

# Timing, area and cell reports of a stage, and one line a figure in STAGE.summary.rpt
proc report_stage {stage} {
  set prefix $::flow_reports/$stage

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
  report_cell_usage -verbose > $prefix.cells.rpt

  set areas [design_areas]
  set summary [open $prefix.summary.rpt w]
  puts $summary [format "stage %s" $stage]
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "core_um2 %.1f" [dict get $areas core]]
  puts $summary [format "cell_um2 %.1f" [dict get $areas cells]]
  puts $summary [format "tap_um2 %.1f" [dict get $areas taps]]
  puts $summary [format "macro_um2 %.1f" [dict get $areas macros]]
  puts $summary [format "utilization_pct %.2f" [dict get $areas utilization]]
  puts $summary [format "cells %d" [dict get $areas cell_count]]
  puts $summary [format "macros %d" [dict get $areas macro_count]]
  close $summary
}

# The worst late paths of a stage with their start and end registers
proc report_worst_paths {stage count} {
  set report [open $::flow_reports/$stage.worst_paths.rpt w]
  puts $report "slack_ps\tstartpoint\tendpoint"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set end [lindex [[$path_end path] pins] 0]
    puts $report [format "%s\t%s\t%s" [sta::format_time [$path_end slack] 1] \
      [get_full_name [$path_end startpoint]] [get_full_name $end]]
  }
  close $report
}

# The settings that a stage applied, as JSON: numbers stay numbers, lists become arrays
proc write_flow_settings {file settings} {
  set items {}
  dict for {key value} $settings {
    if {[string is double -strict $value]} {
      lappend items [format "  \"%s\": %s" $key $value]
    } else {
      set words [lmap word $value {
        expr {[string is double -strict $word] ? $word : "\"$word\""}
      }]
      lappend items [format "  \"%s\": \[%s\]" $key [join $words ", "]]
    }
  }
  set stream [open $file w]
  puts $stream "\{\n[join $items ",\n"]\n\}"
  close $stream
}

# Worst and total negative slack in ps of one side (max or min) at one corner
proc corner_slack {corner side} {
  set worst ""
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {[$path_end slack] * 1e12}]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set path_end [lindex [find_timing_paths -path_delay $side -scene $corner -sort_by_slack] 0]
    set worst [expr {[$path_end slack] * 1e12}]
  }
  return [list $worst $total]
}

# Setup and hold of each corner, added to STAGE.summary.rpt, with the worst paths of each
proc report_corners {stage} {
  set prefix $::flow_reports/$stage
  set summary [open $prefix.summary.rpt a]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach side {max min} check {setup hold} {
      lassign [corner_slack $corner $side] worst total
      puts $summary [format "%s_wns_%s_ps %.1f" $check $corner $worst]
      puts $summary [format "%s_tns_%s_ps %.1f" $check $corner $total]
    }
    report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $prefix.hold_$corner.rpt
    report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $prefix.setup_$corner.rpt
  }
  close $summary
}

# The clock pin arrival at each corner, midway between early and late, in ps
proc clock_pin_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers that take or give a port's data, through the ports named
proc port_registers {inputs outputs} {
  set registers {}
  foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $registers]
}

# Insertion delay, skew and mean arrival of a clock at each corner, with the port registers'
# and the macros' distance from the mean, into STAGE.clock.rpt. Returns the worst distance
# of a port register in ps.
proc report_clock_tree {stage clock port_inputs port_outputs} {
  set report [open $::flow_reports/$stage.clock.rpt w]
  set registers [port_registers $port_inputs $port_outputs]
  set macros [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    string map {\\ {}} [$inst getName]
  }]
  set worst_port 0.0
  puts $report [format "%-8s %10s %10s %10s %10s %12s %12s" corner min_ps max_ps mean_ps skew_ps port_off_ps macro_off_ps]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set mean [expr {[mean_clock_arrival $clock $corner]}]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [clock_pin_arrival $pin $corner $clock]
      if {$time ne ""} {
        dict set times [get_full_name [get_cells -of_objects $pin]] $time
      }
    }
    set values [dict values $times]
    set port_off 0.0
    foreach register $registers {
      if {[dict exists $times $register]} {
        set port_off [expr {max($port_off, abs([dict get $times $register] - $mean))}]
      }
    }
    set macro_off 0.0
    foreach macro $macros {
      if {[dict exists $times $macro]} {
        set macro_off [expr {max($macro_off, abs([dict get $times $macro] - $mean))}]
      }
    }
    set worst_port [expr {max($worst_port, $port_off)}]
    puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f %12.1f %12.1f" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_off $macro_off]
  }
  puts $report "\nport registers: [llength $registers], macros: [llength $macros]"
  close $report
  report_clock_skew -digits 1 >> $::flow_reports/$stage.clock.rpt
  report_clock_latency -digits 1 >> $::flow_reports/$stage.clock.rpt
  return $worst_port
}

# The driver of a net, and the net on an instance's output
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
