# Floorplan of tso_top, the L-shaped top level

source flow/lib/setup.tcl
open_netlist $flow_results/1_synth.v

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Round down to a multiple of pitch (microns).
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# The nearest routing track of a layer to a coordinate (microns).
proc on_track {layer_name axis value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set steps [expr {round(([dbu $value] - $origin) / double($step))}]
  return [microns [expr {$origin + $steps * $step}]]
}

# Instances of a master, in name order
proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { $::block findInst $name }]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Take a box (microns) out of every row, keeping only pieces long enough for a tap.
proc remove_rows {x1 y1 x2 y2} {
  set shortest [dbu 14.0]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2] || [$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    set name [$row getName]
    set orientation [$row getOrient]
    set left [expr {max(0, ([dbu $x1] - $origin_x) / $spacing)}]
    set right [expr {min($count, ([dbu $x2] - $origin_x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$left * $spacing >= $shortest} {
      odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orientation HORIZONTAL $left $spacing
    }
    if {($count - $right) * $spacing >= $shortest} {
      odb::dbRow_create $::block ${name}_e $site [expr {$origin_x + $right * $spacing}] $origin_y \
        $orientation HORIZONTAL [expr {$count - $right}] $spacing
    }
  }
}

proc block_routing {layer_name x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbObstruction_create $::block [$::tech findLayer $layer_name] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}

proc routing_layers {} {
  set names {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Pins in a line from (x, y), one every step along the edge.
proc place_pin_line {names layer x y step_x step_y size args} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size {*}$args
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [$::block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Partitions
# Four identical partitions in one row along the bottom edge, all R0, with
# room below them for the frame ports' buffers. Their origins sit on a
# 1.728 um grid, a common multiple of the site and of the M5 and M7 track
# pitches, and 0.192 um in y for M4 and M6, so that their pins land on the
# top's tracks. The die is sized from the partition's abstract.
set partitions [instances_of tso_port]
if {[llength $partitions] != 4} {
  error "expected four tso_port instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set grid_x 1.728
set grid_y 0.192
set partition_gap 8.0
set partition_channel 10.0
set partition_y [expr {ceil($partition_gap / $grid_y) * $grid_y}]
set partition_step [expr {ceil(($partition_width + $partition_channel) / $grid_x) * $grid_x}]
set channel [expr {$partition_step - $partition_width}]
if {$channel > 12.0} {
  error "partition channel of [format %.2f $channel] um is over 12 um"
}
set row_width [expr {3 * $partition_step + $partition_width}]

# Die and core
# The die is the L's bounding box: the partition row with a 10 um strip at
# each end, and twice the bottom arm (frame strip, partitions and a 40 um
# band) in height, both rounded up to 2.16 um (eight rows). The flow's tools
# take only a rectangular die, so the notch (the top-right quarter, where
# the PCIe controller sits) is closed below by placement and routing
# blockages on every layer and has no rows.
set end_strip 10.0
set band_height 40.0
set die_step 2.16
set die_width [expr {ceil(($row_width + 2 * $end_strip) / $die_step) * $die_step}]
set die_height [expr {ceil(2 * ($partition_y + $partition_height + $band_height) / $die_step) * $die_step}]
set notch_width [expr {$die_width / 2}]
set notch_height [expr {$die_height / 2}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_margin 2.16

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_tracks

create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [routing_layers] {
  block_routing $layer $notch_x $notch_y $die_width $die_height
}

# The rows end half a micron short of the notch on both of its inner edges,
# so that the via stacks and the ends of the last rails keep their spacing
# to its blockage.
set row_clearance 0.5
remove_rows [expr {$notch_x - $row_clearance}] [expr {$notch_y - $row_clearance}] $die_width $die_height

set partition_x [snap [expr {($die_width - $row_width) / 2}] $grid_x]
set x $partition_x
foreach partition $partitions {
  place_at $partition $x $partition_y R0
  set x [expr {$x + $partition_step}]
}

# The band between the partitions and the notch carries the lanes, their
# registers, the report merge and the descriptor FIFOs' core side.
set band [expr {$notch_y - $partition_y - $partition_height}]
if {$band < 36.0} {
  error "the band above the partitions is [format %.2f $band] um, under 36 um"
}
puts "partitions: [format %.2f $partition_width] x [format %.2f $partition_height] um, channel [format %.2f $channel] um, band [format %.2f $band] um"

# Reorder buffer
# The nine register files stand just above the band, ending at the notch's
# inner corner: the status file and bank pairs 0 and 1 in a first row, pairs
# 2 and 3 above them, clear of the corner, where the completion input
# register sits beside the completion pins. All are mirrored, with their pins
# east, since in R0 the router lays a min-area patch from a pin into the
# file's own supply bars. Each pin face opens onto a 20 um channel, wide
# enough for tapped rows with the banks' registers and hold buffers.
set regfiles [instances_of fakeregfile_128x64]
set status [lsearch -all -inline -glob -nocase [lmap inst $regfiles { $inst getName }] *status*]
if {[llength $regfiles] != 9 || [llength $status] != 1} {
  error "expected eight banks and one status register file, found [llength $regfiles] with [llength $status] status"
}
set status [$block findInst [lindex $status 0]]
set banks [lsearch -all -inline -not -exact $regfiles $status]
set regfile_master [$status getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set pin_channel 20.0
set column_step [expr {$regfile_width + $pin_channel}]
set first_row_y [snap [expr {$notch_y + 2.0}] $grid_y]
set second_row_y [expr {ceil(($first_row_y + $regfile_height + 2 * $macro_halo) / $grid_y) * $grid_y}]

proc regfile_x {column} {
  return [snap [expr {$::notch_x - $::pin_channel - $::regfile_width - $column * $::column_step}] $::grid_x]
}
place_at $status [regfile_x 0] $first_row_y MY
foreach bank [lrange $banks 0 3] column {1 2 3 4} {
  place_at $bank [regfile_x $column] $first_row_y MY
}
foreach bank [lrange $banks 4 7] column {1 2 3 4} {
  place_at $bank [regfile_x $column] $second_row_y MY
}

# PLL
# The PLL sits at the top-left corner with its 10 um keep-out just inside
# the core. The keep-out is a hard placement blockage without rows. On every
# signal layer the outline and the ring are closed to wires, except that
# each signal pin keeps a lane on its own layer straight east to the ring's
# edge, so the PLL's own nets enter from the east and nothing else passes.
# Above the signal layers only the outline is closed, and the supply layer
# leaves the PLL's VDDA and VSS pins open to the grid.
set plls [instances_of core_pll]
if {[llength $plls] != 1} {
  error "expected one core_pll, found [llength $plls]"
}
set pll [lindex $plls 0]
set pll_master [$pll getMaster]
set keepout 10.0
set pll_x [expr {ceil(($core_margin + $keepout) / $grid_x) * $grid_x}]
set pll_y [snap [expr {$die_height - $core_margin - $keepout - [microns [$pll_master getHeight]]}] $grid_y]
place_at $pll $pll_x $pll_y R0

set pll_box [$pll getBBox]
set pll_x1 [microns [$pll_box xMin]]
set pll_y1 [microns [$pll_box yMin]]
set pll_x2 [microns [$pll_box xMax]]
set pll_y2 [microns [$pll_box yMax]]
set ring_x1 [expr {$pll_x1 - $keepout}]
set ring_y1 [expr {$pll_y1 - $keepout}]
set ring_x2 [expr {$pll_x2 + $keepout}]
set ring_y2 [expr {$pll_y2 + $keepout}]

create_blockage -region [list $ring_x1 $ring_y1 $ring_x2 $ring_y2]
remove_rows [expr {$ring_x1 - $row_clearance}] [expr {$ring_y1 - $row_clearance}] \
  [expr {$ring_x2 + $row_clearance}] [expr {$ring_y2 + $row_clearance}]

set lanes {}
set pin_layers {}
set pins_x1 $pll_x2
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  lappend lanes [list [microns [$box yMin]] [microns [$box yMax]]]
  set pins_x1 [expr {min($pins_x1, [microns [$box xMin]])}]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
}
if {[dict size $pin_layers] != 1} {
  error "the PLL's signal pins are on [dict keys $pin_layers], not on one layer"
}
set pin_layer [dict keys $pin_layers]
set lanes [lsort -real -index 0 $lanes]
set lane_clearance 0.1
set lane_x [expr {$pins_x1 - 0.1}]

set top_level [[$tech findLayer [lindex [split $routing_layers -] end]] getRoutingLevel]
foreach layer [routing_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} continue
  if {$layer ne $pin_layer} {
    block_routing $layer $ring_x1 $ring_y1 $ring_x2 $ring_y2
    continue
  }
  block_routing $layer $ring_x1 $ring_y1 $lane_x $ring_y2
  set low $ring_y1
  foreach lane $lanes {
    lassign $lane bottom top
    block_routing $layer $lane_x $low $ring_x2 [expr {$bottom - $lane_clearance}]
    set low [expr {$top + $lane_clearance}]
  }
  block_routing $layer $lane_x $low $ring_x2 $ring_y2
}

set supply_spacing 1.0
set supply_layers {}
set columns {}
foreach mterm [$pll_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict set supply_layers [[$shape getTechLayer] getName] 1
      lappend columns [list [expr {$pll_x1 + [microns [$shape xMin]]}] [expr {$pll_x1 + [microns [$shape xMax]]}]]
    }
  }
}
if {[dict size $supply_layers] != 1} {
  error "the PLL's supply pins are on [dict keys $supply_layers], not on one layer"
}
set supply_layer [dict keys $supply_layers]
foreach layer [routing_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level <= $top_level || $level > [[$tech findLayer $supply_layer] getRoutingLevel]} continue
  if {$layer ne $supply_layer} {
    block_routing $layer $pll_x1 $pll_y1 $pll_x2 $pll_y2
    continue
  }
  set low $pll_x1
  foreach column [lsort -real -index 0 $columns] {
    lassign $column left right
    block_routing $layer $low $pll_y1 [expr {$left - $supply_spacing}] $pll_y2
    set low [expr {$right + $supply_spacing}]
  }
  block_routing $layer $low $pll_y1 $pll_x2 $pll_y2
}

# Rows and taps
# Rows stop one halo short of every macro. The partition channels and the
# strips at the die's sides are then too short for a tap, so they lose their
# rows and stay plain routing channels.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
puts "scan flops: [scan_swap $scan_twins $scan_enable]"

# Clock roots
# The core clock's mux and gate, the lock synchronizer on the gate's input
# and the reference mux stand fixed just east of the keep-out, level with
# the PLL's clk_out and ref_clk pins, so that both clocks leave the PLL on
# short wires and the core trunk starts there.
proc place_fixed {inst x y} {
  set row ""
  foreach candidate [$::block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax] && [$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "no row under ([format %.2f $x], [format %.2f $y]) for [$inst getName]"
  }
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSpacing]
  set width [[$inst getMaster] getWidth]
  set left [expr {$origin_x + (([dbu $x] - $origin_x + $site - 1) / $site) * $site}]
  foreach other [$::block getInsts] {
    set box [$other getBBox]
    if {[$other getPlacementStatus] eq "NONE" || [$box yMin] > $origin_y || [$box yMax] <= $origin_y} continue
    if {[$box xMax] > $left && [$box xMin] < $left + $width} {
      set left [expr {$origin_x + (([$box xMax] - $origin_x + $site - 1) / $site) * $site}]
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $origin_y
  $inst setPlacementStatus FIRM
  return [microns [expr {$left + $width}]]
}

proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_y {inst pin_name} {
  set box [[$inst findITerm $pin_name] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_gate [$block findInst u_clkrst.u_core_clock_gate.u_icg]
if {$clock_gate eq "NULL"} {
  error "no core clock gate u_clkrst.u_core_clock_gate.u_icg"
}
set core_mux [pin_driver [$clock_gate findITerm CLK]]
set ref_mux [pin_driver [$pll findITerm ref_clk]]
set lock_stages [lmap name {u_clkrst.u_lock_sync.stage1* u_clkrst.u_lock_sync.stage2*} {
  set found [lsearch -inline -glob [lmap inst [$block getInsts] { $inst getName }] $name]
  if {$found eq ""} {
    error "no lock synchronizer stage $name"
  }
  $block findInst $found
}]

set x [expr {$ring_x2 + 2.0}]
set y [pin_y $pll clk_out]
set x [place_fixed $core_mux $x $y]
place_fixed $clock_gate [expr {$x + 0.5}] $y
set x [expr {$ring_x2 + 2.0}]
foreach stage $lock_stages {
  set x [expr {[place_fixed $stage $x [expr {$y + 0.27}]] + 0.5}]
}
place_fixed $ref_mux [expr {$ring_x2 + 2.0}] [pin_y $pll ref_clk]

# The fabric mux stands fixed in the band under the fabric_clk pin, at the
# notch's inner corner. Left to the placer it sat 150 ps of wire away, pulled
# toward test_clk on the left edge, and the whole fabric tree came that much
# later.
set fabric_mux ""
foreach iterm [[[$block findBTerm fabric_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set fabric_mux [$iterm getInst]
  }
}
if {$fabric_mux eq ""} {
  error "nothing takes fabric_clk"
}
place_fixed $fabric_mux [expr {$notch_x + 4.0}] [expr {$notch_y - 2.0}]

# Port buffers
buffer_ports -inputs -outputs

# Pins
# Horizontal edges take M5 pins and vertical edges M4, each pin 0.5 um long.
# The notch's edges lie inside the rectangular die, so their pins are
# placed there, on the L's side of the blockage and 0.2 um clear of it.
set pin_length 0.5
set notch_clearance 0.2
set vertical_pin [list 0.024 $pin_length]
set horizontal_pin [list $pin_length 0.024]

# Completions enter on the notch's vertical inner edge beside the register
# files, one every 0.192 um from the first row of files upward.
set cpl [ports {cpl_valid cpl_poison cpl_tag* cpl_data*}]
set x [expr {$notch_x - $notch_clearance - $pin_length / 2}]
set y [on_track $pin_layer_horizontal y [expr {$first_row_y + 0.5}]]
place_pin_line $cpl $pin_layer_horizontal $x $y 0 0.192 $horizontal_pin

# The fabric clock, descriptors, read requests and reports leave on the
# notch's horizontal inner edge, the clock nearest the corner.
set fabric [ports {fabric_clk desc_valid desc_ready desc_data* rdreq_valid rdreq_ready rdreq_data* rpt_valid rpt_ready rpt_data*}]
set x [on_track $pin_layer_vertical x [expr {$notch_x + 4.0}]]
place_pin_line $fabric $pin_layer_vertical $x [expr {$notch_y - $notch_clearance - $pin_length / 2}] 0.96 0 $vertical_pin

# Each frame port lies on the bottom edge straight under its partition's own
# pin, and the MAC clock and reset follow the frame pins.
foreach partition $partitions {
  if {![regexp {(\d+)$} [$partition getName] -> index]} {
    error "partition [$partition getName] has no port number"
  }
  set last 0.0
  foreach name [ports tx${index}_*] {
    set iterm [$partition findITerm [regsub "^tx${index}_" $name tx_]]
    if {$iterm eq "NULL"} {
      error "[$partition getName] has no pin for $name"
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size $vertical_pin \
      -force_to_die_boundary
    set last [expr {max($last, $x)}]
  }
  set x [on_track $pin_layer_vertical x [expr {$last + 1.92}]]
  place_pin_line [ports [list mac${index}_clk mac${index}_rst_n]] $pin_layer_vertical $x 0 0.96 0 $vertical_pin \
    -force_to_die_boundary
}

# The reference clock enters on the top edge just east of the PLL's keep-out.
set x [on_track $pin_layer_vertical x [expr {$ring_x2 + 4.0}]]
place_pin -pin_name ref_clk -layer $pin_layer_vertical -location [list $x $die_height] -pin_size $vertical_pin \
  -force_to_die_boundary

# Resets, test clock and test controls go on the left edge under the PLL,
# and the scan chains lower down at the band's height.
set controls [ports {test_clk test_mode scan_en ref_rst_n fabric_rst_n core_rst_n}]
set y [on_track $pin_layer_horizontal y [expr {$ring_y1 - 4.0}]]
place_pin_line $controls $pin_layer_horizontal 0 $y 0 -0.96 $horizontal_pin -force_to_die_boundary
set y [on_track $pin_layer_horizontal y [expr {$notch_y - 2.0}]]
place_pin_line [ports {scan_in* scan_out*}] $pin_layer_horizontal 0 $y 0 -0.96 $horizontal_pin -force_to_die_boundary

# Settings that the floorplan checks hold to the targets
write_flow_settings $flow_reports/flow_settings.json [dict create \
  die_um [list 0 0 $die_width $die_height] \
  notch_um [list $notch_x $notch_y $die_width $die_height] \
  pll_keepout_um $keepout \
  partition_channel_um $channel \
  band_um $band \
  macro_halo_um $macro_halo \
  macro_orients $macro_orients \
  routing_layers $routing_layers \
  clock_routing_layers $clock_routing_layers \
  pin_layers [list $pin_layer_horizontal $pin_layer_vertical] \
  scan_chains $scan_chains \
  scan_enable $scan_enable \
  scan_first_stages $scan_first_stages \
  core_um [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]

save_stage $flow_stage
report_stage $flow_stage
finish_stage $flow_stage {sdc macros}
