# Clock arrival at the port registers across both levels, and at the forwarded MAC clocks

source [file join [file dirname [info script]] flat_session.tcl]
set failed 0

# Latency of every register's rising edge, by clock, midway between early and late. Macros and
# clock gates are no sinks of the tree.
proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return 0
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 0
    }
  }
  return 1
}

set latency {}
set sinks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_sink $pin]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail_run "no clock arrival at [get_full_name $pin]"
    }
    dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
    dict lappend sinks $name [get_full_name $pin]
  }
}
if {![dict size $sinks]} {
  fail_run "no clock reaches a register"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on port paths
# Walks start from nets, since a walk from a pin stops where its net crosses into a partition.
# The frame registers inside each partition are found from its own frame pins.
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $::latency $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

proc reached_from {nets} {
  if {![llength $nets]} {
    return {}
  }
  registers_of [get_fanout -from $nets -endpoints_only -trace_arcs enabled]
}

proc reaching {nets} {
  if {![llength $nets]} {
    return {}
  }
  registers_of [get_fanin -to $nets -startpoints_only -trace_arcs enabled]
}

set excluded [check_env CHECK_PORT_EXCLUDE]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact [lmap pattern $excluded { string match $pattern $name }] 1] >= 0} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set at_ports [concat \
  [reached_from [get_nets -quiet -of_objects $inputs]] \
  [reaching [get_nets -quiet -of_objects $outputs]]]

set frame_registers {}
set block_frame [check_env CHECK_BLOCK_FRAME]
foreach block $blocks {
  set frame_in [get_nets -quiet [lmap pin [get_pins -quiet $block/$block_frame -filter "direction == input"] { get_full_name $pin }]]
  set frame_out [get_nets -quiet [lmap pin [get_pins -quiet $block/$block_frame -filter "direction == output"] { get_full_name $pin }]]
  set found [lsort -unique [concat [reached_from $frame_in] [reaching $frame_out]]]
  if {![llength $found]} {
    fail_run "no register of $block reaches or is reached from its $block_frame pins"
  }
  dict set frame_registers $block $found
  lappend at_ports {*}$found
}
set at_ports [lsort -unique $at_ports]

# Port registers against the mean of their clock
# The limit is the larger of 5% of the period and 30 ps.
set share [check_env CHECK_SKEW_SHARE]
set least [check_env CHECK_SKEW_LEAST]
note "\nregisters on port paths (ps)"
note [format "%-12s %6s %6s %8s %8s %8s %6s %8s %6s" clock sinks ports mean earliest latest skew "off" limit]
dict for {clock pins} $sinks {
  set ours [lmap pin $pins { expr {$pin in $at_ports ? $pin : [continue]} }]
  if {![llength $ours]} continue
  set all_mean [mean [lmap pin $pins { dict get $latency $pin }]]
  set times [lmap pin $ours { dict get $latency $pin }]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($share * $period, $least)}]
  set worst 0.0
  set worst_pin ""
  foreach pin $ours time $times {
    if {abs($time - $all_mean) > $worst} {
      set worst [expr {abs($time - $all_mean)}]
      set worst_pin $pin
    }
  }
  set line [format "%-12s %6d %6d %8.2f %8.2f %8.2f %6.2f %8.2f %6.2f" $clock [llength $pins] [llength $ours] \
    $all_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst $limit]
  if {$worst > $limit} {
    note "$line   FAIL at $worst_pin"
    incr failed
  } else {
    note $line
  }
}

# Forwarded MAC clocks
# Each macN_clk must reach its pin within 30 ps of the mean arrival at port N's frame registers.
# An early clock costs the outputs' setup and the inputs' hold slack, a late one the outputs'
# hold and the inputs' setup slack, and what is left must not go below zero.
set mac_limit [check_env CHECK_MAC_LIMIT]
set mac_ports [check_env CHECK_MAC_CLOCKS]
set frame_ports [check_env CHECK_FRAME_PORTS]
if {[llength $mac_ports] != [llength $blocks] || [llength $frame_ports] != [llength $blocks]} {
  fail_run "CHECK_MAC_CLOCKS and CHECK_FRAME_PORTS need one entry for each of $blocks"
}
note "\nforwarded clocks (ps)"
note [format "%-10s %8s %8s %8s %8s %8s %8s %8s" port arrival frame offset "out su" "out ho" "in su" "in ho"]
foreach block $blocks mac $mac_ports frame $frame_ports {
  with_output_to_variable text { report_arrival -digits 3 [get_ports $mac] }
  if {![regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    fail_run "no rising clock arrival at $mac: [string trim $text]"
  }
  set arrival [expr {($early + $late) / 2.0}]
  set frame_mean [mean [lmap pin [dict get $frame_registers $block] { dict get $latency $pin }]]
  set offset [expr {$arrival - $frame_mean}]

  set frame_out [get_ports -quiet $frame -filter "direction == output"]
  set frame_in [get_ports -quiet $frame -filter "direction == input"]
  if {![llength $frame_out]} {
    fail_run "no output port matches $frame"
  }
  set slack [dict create \
    out_setup [worst_slack -to $frame_out -path_delay max] out_hold [worst_slack -to $frame_out -path_delay min] \
    in_setup [expr {[llength $frame_in] ? [worst_slack -from $frame_in -path_delay max] : ""}] \
    in_hold [expr {[llength $frame_in] ? [worst_slack -from $frame_in -path_delay min] : ""}]]
  set left {}
  dict for {key value} $slack {
    if {$value eq ""} {
      if {$key in {out_setup out_hold}} {
        fail_run "no timed path for $key of $frame"
      }
      continue
    }
    set cost [expr {($key in {out_setup in_hold}) ? max(0.0, -$offset) : max(0.0, $offset)}]
    dict set left $key [expr {$value - $cost}]
  }
  set line [format "%-10s %8.2f %8.2f %8.2f" $mac $arrival $frame_mean $offset]
  foreach key {out_setup out_hold in_setup in_hold} {
    if {[dict exists $left $key]} {
      append line [format " %8.2f" [dict get $left $key]]
    } else {
      append line [format " %8s" -]
    }
  }
  set faults {}
  if {abs($offset) > $mac_limit} {
    lappend faults "offset over $mac_limit"
  }
  dict for {key value} $left {
    if {$value < 0} {
      lappend faults "$key below zero"
    }
  }
  if {[llength $faults]} {
    note "$line   FAIL, [join $faults {, }]"
    incr failed
  } else {
    note $line
  }
}
note "slack columns are what is left once the offset is taken off"

if {$failed} {
  fail_run "$failed clocks or ports beyond their limits"
}
note "PASS $check_name $check_label"
close $report_stream
