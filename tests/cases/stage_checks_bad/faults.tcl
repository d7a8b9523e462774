# The stage checks on a placed partition with a fault of each kind planted: the
# constraints of bad.sdc, two SRAMs on top of each other, one SRAM turned by 90 degrees,
# and a cell whose VDD pin is cut off its net

source flow/lib/setup.tcl
open_stage $flow_results/3_1_global.odb

set block [ord::get_db_block]
set rams [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *u_segbuf*] { get_full_name $cell }]]
set first [$block findInst [lindex $rams 0]]
set second [$block findInst [lindex $rams 1]]
set turned [$block findInst [lindex $rams 2]]
foreach inst [list $second $turned] {
  $inst setPlacementStatus PLACED
}
$second setLocation {*}[$first getLocation]
$turned setOrient R90
foreach inst [list $second $turned] {
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "cut VDD of [$inst getName]"
    break
  }
}

finish_stage $flow_stage {sdc timing macros supplies}
