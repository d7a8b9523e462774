# tso_port hand-off views: the LEF abstract, or the timing view of one corner
#
# Each view is written in a session of its own. With several corners loaded, every view
# would get the slow corner's clock to output, which hides hold misses at the top.

source flow/lib/setup.tcl
# Views and hand-off time as sign-off does, without the crosstalk estimate
set flow_timing_aim 0
set view $::env(FLOW_VIEW)

if {$view eq "lef"} {
  read_kit_lef
  read_db $flow_results/6_final.odb

  # The top routes over the partition on M7 alone, so every layer that the partition uses
  # is blocked whole. The supply pins are the M6 straps.
  write_abstract_lef -bloat_occupied_layers $flow_results/$flow_block.lef
  exit
}

set corner [dict get {ss slow tt typical ff fast} $view]
open_stage $flow_results/6_final.odb [list $corner]
read_spef $flow_results/6_final.spef

# View constraints
# The functional SDC without its set_driving_cell lines: the timing model would count the
# driver of the clock port into every arc.
set view_sdc $flow_reports/${flow_block}_$view.sdc
set output [open $view_sdc w]
foreach sdc $::env(FLOW_SDC) {
  set input [open $sdc]
  foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $output $line
    }
  }
  close $input
}
close $output
set ::env(FLOW_SDC) $view_sdc
read_constraints_on_tree

# Clock pin slew at this corner
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set report [open $flow_reports/${flow_block}_$view.clock_slew.rpt w]
puts $report [format "clock_pin_slew_max_ps %.1f %s" $worst $worst_pin]
close $report

write_timing_model -library_name ${flow_block}_$view -cell_name $flow_block $flow_results/${flow_block}_$view.lib
