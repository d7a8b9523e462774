# tso_port floorplan: outline, macros, rows and taps, scan flops, port buffers and pins
#
# The data enter at the top edge (lane words, descriptors) and leave at the bottom edge
# (frames). The segment buffer sits between the two, the header RAMs beside the frame
# output, and the queue context RAM at the top beside the scheduler.

source flow/lib/setup.tcl
open_netlist $flow_results/1_synth.v

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macros by function
proc macros_of {master pattern count} {
  set names [lsort [lmap cell [get_cells -filter "ref_name == $master" $pattern] { get_full_name $cell }]]
  if {[llength $names] != $count} {
    error "expected $count instances of $master named $pattern, found [llength $names]"
  }
  return [lmap name $names { $::block findInst $name }]
}
set segment_rams [macros_of fakeram_256x128 $segment_ram_pattern 4]
set header_rams [macros_of fakeram_256x128 $header_ram_pattern 2]
set context_ram [macros_of fakeram7_64x256 * 1]

# Macro sizes, rounded up to the placement grid below
set grid_x 0.432
set grid_y 2.16
proc on_grid {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set ram_master [$db findMaster fakeram_256x128]
set ram_width [on_grid [um [$ram_master getWidth]] $grid_x]
set ram_height [on_grid [um [$ram_master getHeight]] $grid_y]
set context_master [$db findMaster fakeram7_64x256]
set context_width [on_grid [um [$context_master getWidth]] $grid_x]
set context_height [on_grid [um [$context_master getHeight]] $grid_y]

# Area to hold
# The core is sized for the cells as they will stand after this stage, with scan twins in
# place of plain flops and a buffer at each port.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins $master]} {
    set scan_area [expr {$scan_area + [master_area [dict get $scan_twins $master]] - [master_area $master]}]
  }
}
set port_count [expr {[llength [get_ports *]] - 1}]
set port_area [expr {$port_count * [master_area BUFx2_ASAP7_75t_R]}]
set tap_area_each [master_area $kit_tap]
set row_height [um [[$db findMaster $kit_tap] getHeight]]

# Outline
# The header pair with the context RAM above it, apart by one halo, sets the least height.
# The core keeps the slot's shape above that. Its corners, and every macro, land on a grid
# of 0.432 um across (sites, M3 and M5 tracks) and 2.16 um up (rows and M4 tracks), so that
# macros sit on rows and their pins on tracks.
set least_height [expr {$ram_height + [on_grid $macro_halo $grid_y] + $context_height}]
set area [expr {($cell_area + $scan_area + $port_area) * $floorplan_growth + $macro_area}]
set core_height $least_height
set core_width 100.0
for {set pass 0} {$pass < 3} {incr pass} {
  set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
  set tap_area [expr {$core_height / $row_height * $taps_per_row * $tap_area_each}]
  set core_area [expr {100.0 * ($area + $tap_area) / $floorplan_utilization}]
  set core_height [expr {max($least_height, sqrt($core_area * $floorplan_aspect))}]
  set core_height [expr {ceil($core_height / $grid_y) * $grid_y}]
  set core_width [expr {round($core_area / $core_height / $grid_x) * $grid_x}]
}

set core_x0 $floorplan_margin
set core_y0 $floorplan_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_x1 + $floorplan_margin}] [expr {$core_y1 + $floorplan_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_tracks

puts [format "core %.3f x %.3f um: cells %.1f, scan twins %.1f, port buffers %.1f, taps %.1f, macros %.1f um2" \
  $core_width $core_height $cell_area $scan_area $port_area $tap_area $macro_area]

# Macro placement
proc place_ram {inst x y orient} {
  set x [expr {round($x / $::grid_x) * $::grid_x}]
  set y [expr {round($y / $::grid_y) * $::grid_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Segment buffer
# Two face-to-face pairs, flush left and halfway up, so that the aligner above writes
# them and the frame output below reads them. Banks 0 and 1 share the left channel, 2 and
# 3 the right one, and the middle two RAMs stand back to back.
set segment_y [expr {$core_y0 + ($core_height - $ram_height) / 2}]
set channel_x [expr {$core_x0 + $ram_width}]
place_ram [lindex $segment_rams 0] $core_x0 $segment_y MY
place_ram [lindex $segment_rams 1] [expr {$channel_x + $macro_face_channel}] $segment_y R0
place_ram [lindex $segment_rams 2] [expr {$core_x0 + 2 * $ram_width + $macro_face_channel}] $segment_y MY
place_ram [lindex $segment_rams 3] [expr {$core_x0 + 3 * $ram_width + 2 * $macro_face_channel}] $segment_y R0
set segment_right [expr {$core_x0 + 4 * $ram_width + 2 * $macro_face_channel}]

# Header templates
# One face-to-face pair flush with the bottom-right corner, beside the frame output.
set header_left [expr {$core_x1 - 2 * $ram_width - $macro_face_channel}]
place_ram [lindex $header_rams 0] $header_left $core_y0 MY
place_ram [lindex $header_rams 1] [expr {$core_x1 - $ram_width}] $core_y0 R0

# Queue context
# Flush with the top-right corner, above the header pair, with its pins facing the
# scheduler to its left.
place_ram $context_ram [expr {$core_x1 - $context_width}] [expr {$core_y1 - $context_height}] R0

if {$header_left - $segment_right < 2 * $macro_halo} {
  error [format "the core is %.1f um too narrow for the macro columns" \
    [expr {2 * $macro_halo - ($header_left - $segment_right)}]]
}

# Rows and taps
# Rows stop one halo short of every macro, which keeps cells out of the pin channels.
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
puts "scan flops: [scan_swap $scan_twins $scan_enable]"

# Port buffers
buffer_ports -inputs -outputs

# Pins
# Lane words come in over the segment buffer. Descriptors, read requests and reports use
# the rest of the top edge, above the scheduler and the context RAM. The clock enters at
# the middle of the top edge, where the top's tree comes down through the band, and reset,
# test and scan pins take the top-left corner, toward the top's left edge. Frames leave on
# the bottom edge.
set die_width [expr {$core_x1 + $floorplan_margin}]
set die_height [expr {$core_y1 + $floorplan_margin}]
set test_end [expr {$core_x0 + $ram_width}]
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_en scan_in* scan_out*}] \
  -region [format "top:%.3f-%.3f" $core_x0 $test_end]
set_io_pin_constraint -pin_names [get_ports {lane_*}] \
  -region [format "top:%.3f-%.3f" $test_end $segment_right]
set_io_pin_constraint -pin_names [get_ports {desc_* rdreq_* rpt_*}] \
  -region [format "top:%.3f-%.3f" $segment_right $core_x1]
set_io_pin_constraint -pin_names [get_ports {tx_*}] -region bottom:*
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Settings that the floorplan check holds to the targets
write_flow_settings $flow_reports/flow_settings.json [dict create \
  utilization_pct $floorplan_utilization \
  growth $floorplan_growth \
  macro_halo_um $macro_halo \
  macro_orients $macro_orients \
  routing_layers $routing_layers \
  clock_routing_layers $clock_routing_layers \
  pin_layers [list $pin_layer_horizontal $pin_layer_vertical] \
  pins_top $pins_top \
  pins_bottom $pins_bottom \
  scan_chains $scan_chains \
  scan_enable $scan_enable \
  scan_first_stages $scan_first_stages \
  core_um [list $core_x0 $core_y0 $core_x1 $core_y1]]

save_stage $flow_stage
report_stage $flow_stage
finish_stage $flow_stage {sdc macros}
