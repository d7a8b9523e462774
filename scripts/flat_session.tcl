# Flat session of both levels at one corner, for the project's timing checks

proc check_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $::env(CHECK_NAME): $name is not set"
    exit 1
  }
  return $::env($name)
}

# Writes a line to the report and the log.
proc note {text} {
  puts $text
  puts $::report_stream $text
}

proc fail_run {text} {
  note "FAIL $::check_name $::check_label: $text"
  close $::report_stream
  exit 1
}

set check_name [check_env CHECK_NAME]
set check_label "[check_env CHECK_MODE]/[check_env CHECK_CORNER]"
set libs [check_env CHECK_LIBS]
set netlists [check_env CHECK_NETLISTS]
set top [check_env CHECK_TOP]
set top_spef [check_env CHECK_TOP_SPEF]
set block_spef [check_env CHECK_BLOCK_SPEF]
set blocks [check_env CHECK_BLOCKS]
set sdc [check_env CHECK_SDC]
file mkdir [file dirname [check_env CHECK_REPORT]]
set report_stream [open $::env(CHECK_REPORT) w]
note "$check_name $check_label: $top with [join $blocks {, }]"

# Inputs
# Every file must be there, so that a missing layout is named rather than timed without.
set missing {}
foreach file [concat $libs $netlists [list $top_spef $block_spef $sdc]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail_run "missing [join $missing {, }]"
}

# Design
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top
foreach block $blocks {
  if {[llength [get_cells -quiet $block]] != 1} {
    fail_run "no instance $block in $top"
  }
}

# Parasitics
# They are read again after the constraints, since set_load is timed wrongly until then.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach block $::blocks {
    read_spef -path $block $::block_spef
  }
}
read_parasitics

# Constraints, with the clock tree taken as built
set clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_run "cannot read the parasitic annotation report"
}
# A driver whose net has no load, such as a register file's unused read bit, has no wire
# and times nothing; every other driver must have its parasitics.
set unloaded 0
if {$unannotated && !$partial} {
  set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
  set loaded {}
  foreach {line name} $listed {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$pin eq "" || ($net ne "" && ($loads ne "" || [get_ports -quiet -of_objects $net] ne ""))} {
      lappend loaded $name
    }
  }
  if {[llength $listed] / 2 == $unannotated && ![llength $loaded]} {
    set unloaded $unannotated
    set unannotated 0
    note "$unloaded drivers without a load have no parasitics and time nothing"
  }
}
if {$unannotated || $partial} {
  puts $annotation
  fail_run "$unannotated drivers have no parasitics and $partial only some"
}
note "parasitics: every driver annotated"

# Reading reports
# The slack of the worst path that report_checks finds, or "" when it finds none.
proc worst_slack {args} {
  with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1 -digits 3 }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc design_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    fail_run "cannot read '[join $command]': [string trim $text]"
  }
  return $value
}
