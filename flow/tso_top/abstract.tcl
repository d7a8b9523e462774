# tso_top hand-off views: the LEF abstract, or the timing view of one corner
#
# Each view is written in a session of its own, as for the partition, so that no corner's
# clock to output leaks into another's.

source flow/lib/setup.tcl
# Views and hand-off time as sign-off does, without the crosstalk estimate
set flow_timing_aim 0

# The views hold scan_en and scan_in at 0 as the functional constraints do. scan_en is 1
# only with test_mode at 1, when test_clk clocks every register, so an arc of it against
# fabric_clk or ref_clk times nothing. The layout flow frees these inputs and bounds scan_en
# loosely, which taken into the views gave such arcs.
set flow_free_inputs {}
set flow_static_inputs {}
set view $::env(FLOW_VIEW)

if {$view eq "lef"} {
  read_kit_lef
  read_db $flow_results/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Notch
  # The floorplan closes the PCIe controller's quarter with one obstruction a layer, each
  # reaching the die's top-right corner. They all must cover the same box.
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$notch ne "" && $corners ne $notch} {
        error "notch obstructions differ: $corners and $notch"
      }
      set notch $corners
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {$notch eq ""} {
    error "no obstruction at the die's top-right corner, so the notch is unknown"
  }
  lassign $notch notch_x notch_y

  # Nothing of the top may lie inside the notch: no cell, pin or supply wire.
  proc inside_notch {box} {
    lassign $::notch x1 y1 x2 y2
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[inside_notch [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[inside_notch $box]} {
          lappend intruders [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[inside_notch $box]} {
          lappend intruders [$net getName]
        }
      }
    }
  }
  if {[llength $intruders]} {
    error "[llength $intruders] objects inside the notch: [lrange [lsort -unique $intruders] 0 9]"
  }

  # The abstract blocks every layer that the top uses, as the partition's does, but over
  # the L alone. LEF has only a rectangular SIZE, and the kit's technology LEF defines no
  # OVERLAP layer, so the outline is given by the obstructions: each full-die rectangle of
  # the abstract becomes the L's two rectangles, and the notch is left free.
  set full_lef $flow_reports/${flow_block}_full.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  set dbu [$block getDefUnits]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set x [expr {double($notch_x) / $dbu}]
  set y [expr {double($notch_y) / $dbu}]
  set input [open $full_lef]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set output [open $flow_results/$flow_block.lef w]
  set in_obstructions 0
  set replaced 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstructions 1
    } elseif {[lindex $words 0] eq "END"} {
      set in_obstructions 0
    }
    if {[lindex $words 0] eq "MACRO"} {
      puts $output "# The block is an L: the rectangle below less its top-right quarter from"
      puts $output "# ($x, $y) to ($width, $height), where the PCIe controller sits."
    }
    if {$in_obstructions && [lindex $words 0] eq "RECT"} {
      foreach value [lrange $words 1 4] expected [list 0 0 $width $height] {
        if {abs($value - $expected) > 0.0005} {
          error "obstruction other than the full die in the abstract: $line"
        }
      }
      puts $output "     RECT  0 0 $width $y ;"
      puts $output "     RECT  0 $y $x $height ;"
      incr replaced
      continue
    }
    puts $output $line
  }
  close $output
  if {$replaced == 0} {
    error "the abstract has no obstructions"
  }
  exit
}

set corner [dict get {ss slow tt typical ff fast} $view]
open_stage $flow_results/6_final.odb [list $corner]
read_spef $flow_results/6_final.spef

# View constraints
# The functional SDC without its set_driving_cell lines: the timing model would count the
# driver of each clock port into every arc.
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

# The core clock starts at the PLL's output, inside the top, so the view has arcs only for
# the ports on the fabric and reference clocks. The frame ports and the forwarded clocks
# have none: integration times them against macN_clk with the interface's own budgets.
write_timing_model -library_name ${flow_block}_$view -cell_name $flow_block $flow_results/${flow_block}_$view.lib
