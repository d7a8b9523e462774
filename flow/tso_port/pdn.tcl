# tso_port power grid
#
# Rails on M1, doubled on M2 so that the via stack reaches the M5 straps, and M5 and M6
# straps over the whole core. The M6 straps are the partition's supply pins, which the top
# joins from M7; that connection needs a cut pitch of its own, or the V6 vias break the
# spacing rule. The RAMs' M4 supply pins take the M5 straps that cross them.

source flow/lib/setup.tcl
open_stage $flow_results/2_1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Each M5 strap reaches the rails through a stack of three single vias, which holds most of
# the drop. At a 5.4 um pitch the short rows between the segment buffer and the header RAMs
# dropped 0.55% of VSS under their clock buffers, over the partition's 0.5%, so the M5
# straps stand twice as close.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAMs
define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram7_64x256} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Spare cells
# Every row within 35 um of a group. The partition's registers stand three times as dense
# as the top's, so its groups stand closer.
source flow/lib/spares.tcl
spare_insert 35.0 $macro_halo

save_stage $flow_stage
report_stage $flow_stage
finish_stage $flow_stage {sdc macros supplies}
