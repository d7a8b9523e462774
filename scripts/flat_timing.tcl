# Flat timing across both levels, at one mode and corner

source [file join [file dirname [info script]] flat_session.tcl]
set failed 0

proc judge {name value {limit 0.0}} {
  if {$value eq ""} {
    note [format "%-34s %10s   FAIL, no path" $name -]
    incr ::failed
  } elseif {$value < $limit} {
    note [format "%-34s %10.3f   FAIL" $name $value]
    incr ::failed
  } else {
    note [format "%-34s %10.3f" $name $value]
  }
}

# Whole design
# The worst setup and hold keep the margins that the release targets set for a rebuild.
set setup_floor 10.0
set hold_floor 5.0
note "\nslack (ps)"
judge "setup WNS" [design_figure {report_worst_slack -max -digits 3} {worst slack max (-?[\d.]+)}] $setup_floor
judge "setup TNS" [design_figure {report_tns -max -digits 3} {tns max (-?[\d.]+)}]
judge "hold WNS" [design_figure {report_worst_slack -min -digits 3} {worst slack min (-?[\d.]+)}] $hold_floor
judge "hold TNS" [design_figure {report_tns -min -digits 3} {tns min (-?[\d.]+)}]

# The worst endpoints of each side and the worst path in full go to the log, for diagnosis.
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay $side -format full_clock_expanded -digits 3
}

# Partition budgets
# The worst path through each port of each placed copy, by port name. A port timed in some
# copies and not in others, or a copy with no timed path at all, is a linking fault.
note "\nthrough the partition pins (ps): setup and hold in [join $blocks {, }]"
set first [lindex $blocks 0]
set names [lsort -unique [lmap pin [get_pins -quiet $first/*] {
  regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $first/] end] ""
}]]
if {![llength $names]} {
  fail_run "$first has no pins"
}
set timed [dict create]
foreach name $names {
  set row {}
  set found 0
  foreach block $blocks {
    set pins [get_pins -quiet [list $block/$name "$block/$name\[*\]"]]
    foreach side {max min} {
      set slack [expr {[llength $pins] ? [worst_slack -through $pins -path_delay $side] : ""}]
      lappend row $slack
      if {$slack ne ""} {
        incr found
        dict set timed $block 1
      }
    }
  }
  set line [format "%-14s" $name]
  foreach slack $row {
    if {$slack eq ""} {
      append line [format " %8s" -]
    } else {
      append line [format " %8.2f" $slack]
    }
  }
  if {$found && $found != [llength $row]} {
    note "$line   FAIL, not timed in every copy"
    incr failed
  } elseif {$found && [tcl::mathfunc::min {*}$row] < 0} {
    note "$line   FAIL"
    incr failed
  } else {
    note $line
  }
}
foreach block $blocks {
  if {![dict exists $timed $block]} {
    fail_run "no timed path passes a pin of $block"
  }
}

# PLL control window
# Each control pin must be timed to the reference with the Liberty's window, 150 ps setup
# and 100 ps hold, so the library's own check is read off each path as well.
note "\nPLL control pins (ps)"
set window {max {setup 150.0} min {hold 100.0}}
foreach pin [get_pins [check_env CHECK_PLL_PINS]] {
  set name [get_full_name $pin]
  dict for {side check} $window {
    lassign $check kind least
    with_output_to_variable text { report_checks -to $pin -path_delay $side -format full -digits 3 }
    if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      judge "$name $kind" ""
      continue
    }
    if {![regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+library $kind time" $text -> constraint]
        || abs($constraint) < $least - 0.001} {
      note [format "%-34s %10.3f   FAIL, library %s time %s, not %g" "$name $kind" $slack $kind \
        [expr {[info exists constraint] ? $constraint : "missing"}] $least]
      incr failed
      continue
    }
    judge "$name $kind" $slack
  }
}

if {$failed} {
  fail_run "$failed figures below their floor or missing"
}
note "PASS $check_name $check_label"
close $report_stream
