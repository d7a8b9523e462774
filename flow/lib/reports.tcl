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
