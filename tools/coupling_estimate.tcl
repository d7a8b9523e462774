# laypnr's crosstalk estimate on a level's final routed database, at one mode and both corners

source flow/lib/setup.tcl
# The plain reading comes first: the stages' own aim stays off until it is set below
set flow_timing_aim 0

proc stop {text} {
  puts "FAIL coupling_estimate $::flow_block $::coupling_mode: $text"
  exit 1
}

# Inputs
set coupling_mode [expr {[info exists ::env(COUPLING_MODE)] ? $::env(COUPLING_MODE) : "unnamed"}]
foreach name {COUPLING_ODB COUPLING_SPEF COUPLING_MODE COUPLING_ROWS COUPLING_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set missing {}
foreach file [concat $::env(COUPLING_ODB) $::env(COUPLING_SPEF) $::env(FLOW_SDC) $::env(KIT_SLOW_LIBS) $::env(KIT_FAST_LIBS)] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

# Final database, as the routing stage's final step opens it
open_stage $::env(COUPLING_ODB) {slow fast}
read_spef $::env(COUPLING_SPEF)

# A driver without parasitics is passed only where its net has no load, such as the
# unused read bits of the top's status register file.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}
regexp {unannotated drivers\.(.*)Found \d+ partially} $annotation -> listing
set loaded {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $listing] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net]]])} {
    lappend loaded $name
  }
}
if {$partial || [llength $loaded]} {
  stop "$unannotated drivers without parasitics, [llength $loaded] of them with loads\
    (such as [join [lrange $loaded 0 2] {, }]), and $partial with only some: the SPEF does not fit the database"
}

# The mode's constraints on the built tree. Every input is held as the mode holds it, as in
# sign-off's modes: the inputs that the layout stages leave free are a layout setting.
set flow_free_inputs {}
read_constraints_on_tree
if {[llength $flow_unmatched]} {
  stop "constraints that match nothing: [lrange $flow_unmatched 0 4]"
}

# Worst slack in ps of one side and corner, over the path groups, with its endpoint and
# the number of endpoints below zero
proc worst_slack {corner side} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -scene $corner -group_path_count 1] {
    set slack [$path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      stop "no finite $side slack at $corner: $slack"
    }
    set slack [expr {$slack * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end endpoint]]]
    }
  }
  if {$worst eq ""} {
    stop "no timed $side path at $corner"
  }
  set failing [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  lappend worst [llength $failing]
  return $worst
}

set readings {}
proc read_slacks {reading} {
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set ::readings $reading $corner $side [worst_slack $corner $side]
    }
  }
}

# Readings
# Without the estimate, as the flow times the layout
read_slacks plain

# With the estimate. Beside the coupling, the aim takes its other factors at the tool's
# defaults, and the share on late data among them rises above 1 on ASAP7's SRAM views, so
# the same aim is read once more with -coupling 1 and that share, to tell the crosstalk
# apart from the rest.
with_output_to_variable aim { set_signoff_aim -coupling 2 }
# The confirmation stays in the log, where the project's check reads it
puts $aim
if {![regexp {aim at sign-off: -share ([\d.]+) .*-coupling 2 } $aim -> share]} {
  stop "set_signoff_aim did not confirm -coupling 2: [string trim $aim]"
}
read_slacks aim2
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -scene fast -format full_clock_expanded -fields {slew cap} -digits 1

set_signoff_aim -coupling 1 -share $share
read_slacks aim1
set_signoff_aim -off

# Rows of the table, and the worst endpoint of each reading
set rows [open $::env(COUPLING_ROWS) w]
set report [open $::env(COUPLING_REPORT) w]
puts $report "$flow_block $coupling_mode: $::env(COUPLING_ODB), $::env(COUPLING_SPEF)"
puts $report "aim: -coupling 2, share $share"
puts $report "corner side reading  worst_ps failing  worst endpoint"
foreach corner {slow fast} {
  set row [format "%-9s %-6s %-6s" $flow_block $coupling_mode $corner]
  foreach side {max min} {
    foreach reading {plain aim1 aim2} {
      lassign [dict get $readings $reading $corner $side] slack endpoint failing
      append row [format " %11.1f" $slack]
      puts $report [format "%-6s %-4s %-7s %9.1f %7d  %s" $corner $side $reading $slack $failing $endpoint]
    }
  }
  puts $rows $row
}
close $report
close $rows

# The project's check takes a session as ended well only with this line, after the rows
puts "END coupling_estimate $flow_block $coupling_mode: rows and report written"
