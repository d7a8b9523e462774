# Power grid of tso_top, with VDDA to the PLL alone

source flow/lib/setup.tcl
open_stage $flow_results/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Pin shapes of an R0 instance on one layer, as {x1 y1 x2 y2} in microns
proc pin_shapes {inst pin_name layer_name} {
  lassign [$inst getLocation] origin_x origin_y
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set corners [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      lappend shapes [lmap value $corners { microns $value }]
    }
  }
  return $shapes
}

set plls [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "core_pll"} continue
  set inst
}]
if {[llength $plls] != 1 || [[lindex $plls 0] getOrient] ne "R0"} {
  error "expected one core_pll placed R0"
}
set pll [lindex $plls 0]
set pll_box [$pll getBBox]

# Supply nets
# VDDA reaches only the PLL. It stays out of the voltage domain, so the core
# grid never carries it.
foreach {name type} {VDD POWER VSS GROUND VDDA POWER} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^[$pll getName]\$" -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 and M6 straps over the top's rows as in the
# partitions, and M7, M8 and M9 straps over the whole L, partitions
# included. Each layer joins only the next, since a via stack between
# straps two layers apart leaves landing pads in between as wide as the
# upper strap, which the kit's deck caps at 640 nm on M6 and M7 (M8 and M9
# at 2 um). The notch and the PLL outline are routing blockages, so every
# strap stops at their edges and no VDD strap crosses the PLL. The kit's
# upper layers have 0.4 ohm a square, so the straps above M6 stand close:
# with 2 um M9 straps 40 um apart and M5 straps 10.8 um apart, VDD dropped
# 4.9%.
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]

# The PLL's signal lanes leave its keep-out eastward on M4 and turn up just
# outside it, so the M5 straps stand midway between the keep-out's east
# edge and the next strap, never on it.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax]
      && [$box yMin] <= [$pll_box yMin] && [$box yMax] >= [$pll_box yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no placement blockage holds the PLL"
}
set m5_pitch 2.7
set m5_offset [expr {fmod([microns [$keepout xMax]] + $m5_pitch / 4 - $core_x, $m5_pitch)}]

# One M9 VSS strap runs down the middle of the PLL's VSS pin and joins the
# PLL's ground to the grid straight through the keep-out. The VDD straps
# on either side fall on the PLL's obstruction and stop short. Wide
# straps keep their spacing to the notch's blockage only if none runs
# along its edges, so the M9 pitch is set near 10 um such that the notch's
# west edge falls midway between two straps, and the M8 straps are offset
# such that its south edge does.
set m9_width 2.0
set vss_pin [lindex [pin_shapes $pll VSS M9] 0]
set vss_centre [expr {([lindex $vss_pin 0] + [lindex $vss_pin 2]) / 2}]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no placement blockage holds the notch"
}
set notch_x [microns [$notch xMin]]
set notch_y [microns [$notch yMin]]
# Rounded down, so that the pitch never falls below the 10 um aimed at: rounded to the
# nearest, one outline gave 9.943 um, under the layer's least pitch for this width.
set half_pitches [expr {int(floor(($notch_x - $vss_centre) / 5.0 - 0.5))}]
set m9_pitch [expr {2 * ($notch_x - $vss_centre) / ($half_pitches + 0.5)}]
set m9_offset [expr {fmod($vss_centre - $core_x, $m9_pitch)}]
set m8_width 2.0
set m8_pitch 8.0
set m8_offset [expr {fmod($notch_y - $core_y - $m8_pitch / 4, $m8_pitch / 2)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The vias above M6 take a cut pitch of their own, or the V6 and V8 cuts
# stand closer than the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are M4 bars across the full width, crossed here by
# dense M5 straps and M6 straps over them, which the core's M7 straps pick
# up. With M5 alone, reaching M8 only where it crossed, each file dropped
# 30 mV at 1.5 mW.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.912 -pitch 2.4 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078

# Partitions
# A partition's supply pins are M6 straps, which the core's M7 straps cross
# and join.
define_pdn_grid -name partition -macro -cells tso_port -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
set m9 [$tech findLayer M9]

# M8 at the notch
# pdngen ends the M8 straps west of the notch 0.888 um from its blockage,
# but a 2 um strap needs 1 um there. They are cut back, and any via to M8
# that reaches past the cut goes.
set m8 [$tech findLayer M8]
set cut [ord::microns_to_dbu [expr {$notch_x - 1.2}]]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] <= [$notch yMin] || [$box xMax] <= $cut || [$box xMin] >= [$notch xMin]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$m8 in [list [$via getTopLayer] [$via getBottomLayer]]} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $m8} {
        odb::dbSBox_create $swire $m8 [$box xMin] [$box yMin] $cut [$box yMax] STRIPE
        odb::dbSBox_destroy $box
      }
    }
  }
}

# PLL ground
# pdngen stops every strap short of a macro that has no grid of its own, so
# the VSS strap under the PLL is carried on by hand across the keep-out and
# the whole VSS pin.
set vss [$block findNet VSS]
set strap_x1 [ord::microns_to_dbu [expr {$vss_centre - $m9_width / 2}]]
set strap_x2 [ord::microns_to_dbu [expr {$vss_centre + $m9_width / 2}]]
set strap_end {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    # The strap's edges land on the manufacturing grid, so it is found by its centre.
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMax] > [$pll_box yMin]
        || abs(([$box xMin] + [$box xMax]) - ($strap_x1 + $strap_x2)) > [ord::microns_to_dbu 0.2]} {
      continue
    }
    if {$strap_end eq "" || [$box yMax] > $strap_end} {
      set strap_end [$box yMax]
      set found_x1 [$box xMin]
      set found_x2 [$box xMax]
    }
  }
}
if {$strap_end eq ""} {
  error "no M9 VSS strap runs under the PLL's VSS pin"
}
set wire [odb::dbSWire_create $vss ROUTED]
set overlap [ord::microns_to_dbu $m9_width]
odb::dbSBox_create $wire $m9 $found_x1 [expr {$strap_end - $overlap}] $found_x2 [$pll_box yMax] STRIPE

# Bumps
# VDD and VSS are fed from bumps on every second M9 strap of their net,
# each a block pin 16 um long on its strap, the size of a bump's pad. Each
# rail's bumps lie on a 48 x 40 um grid, and the two grids are 20 um apart
# along the straps. The VSS bumps on the strap over the PLL come down on
# its VSS pin, beside the VDDA bumps.
set bump_length 16.0
set bump_pitch 40.0
set bump_strap_step [expr {int(round(48.0 / $m9_pitch))}]
set die_top [microns [[$block getDieArea] yMax]]

proc add_bump {bterm x1 y1 x2 y2} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::m9 {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
  $bpin setPlacementStatus FIRM
}

foreach {name first_y} {VDD 20.0 VSS 40.0} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] x1 y1 x2 y2
      set strap [expr {int(floor(($x1 - $vss_centre + $m9_width / 2) / $m9_pitch + 1e-6))}]
      if {$strap % $bump_strap_step} continue
      for {set y $first_y} {$y < $die_top} {set y [expr {$y + $bump_pitch}]} {
        if {$y - $bump_length / 2 < $y1 || $y + $bump_length / 2 > $y2} continue
        add_bump $bterm $x1 [expr {$y - $bump_length / 2}] $x2 [expr {$y + $bump_length / 2}]
        incr count
      }
    }
  }
  puts "$name bumps: $count"
}

# VDDA
# VDDA has two block pins, one on each of the PLL's own VDDA pins, where its
# two dedicated bumps land. Nothing else carries VDDA. (A special wire drawn
# over the PLL's pins instead left the router with no access point on the
# PLL's signal pins.)
set vdda [$block findNet VDDA]
set vdda_pin [odb::dbBTerm_create $vdda VDDA]
$vdda_pin setSigType POWER
$vdda_pin setIoType INOUT
foreach shape [pin_shapes $pll VDDA M9] {
  lassign $shape x1 y1 x2 y2
  set y [expr {($y1 + $y2) / 2}]
  add_bump $vdda_pin $x1 [expr {$y - $bump_length / 2}] $x2 [expr {$y + $bump_length / 2}]
}

# Spare cells
# Every row within 50 um of a group, and rings of extra groups where the PLL control's
# fixes would go: beside the PLL's control pins east of the keep-out, and in the band
# either side of the notch's inner corner, where placement puts the PLL control (about
# 48 um west of the corner and 10 um below it in release 1.2) and the configuration
# decode (about 60 um east and 16 um below).
source flow/lib/spares.tcl
set control_pins [[$pll findITerm enable] getBBox]
set spare_rings [list \
  [list pll [expr {[microns [$keepout xMax]] + 6.0}] [microns [$control_pins yMin]]] \
  [list pllctl [expr {$notch_x - 48.0}] [expr {$notch_y - 10.0}]] \
  [list cfg [expr {$notch_x + 60.0}] [expr {$notch_y - 16.0}]]]
spare_insert 50.0 $macro_halo $spare_rings 8.0 3

save_stage $flow_stage
report_stage $flow_stage
finish_stage $flow_stage {sdc macros supplies}
