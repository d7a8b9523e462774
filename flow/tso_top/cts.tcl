# tso_top clock trees, forwarded clocks and the timing repair behind them

source flow/lib/setup.tcl
source flow/$flow_block/scan.tcl
source flow/$flow_block/checks.tcl
open_stage $flow_results/3_2_place.odb {slow fast}
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}


# Clock wires
# The platform prices clock wires at about 51 ohm/um, but the trees are routed mostly on
# M5, which has 19.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Roots
set clock_gate [$block findInst u_clkrst.u_core_clock_gate.u_icg]
set core_net [output_net $clock_gate]
set fabric_net ""
foreach iterm [[port_net_inside fabric_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set fabric_net [output_net [$iterm getInst]]
  }
}
set pll [$block findInst u_pll]
set ref_net [[$pll findITerm ref_clk] getNet]

# Register files off the trees
# The tree builder would put them on a macro tree of their own, clocked well before the
# registers, so their clock pins wait until the register trees stand.
set regfile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend regfile_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Lock synchronizer off the tree
# Its two flops share the gate's input clock and feed the gate's enable. Balanced with the
# registers they would launch the enable 700 ps after the gate's own edge, so they stay
# on the gate's clock net.
set lock_stages {}
foreach iterm [[[$clock_gate findITerm CLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match u_clkrst.u_lock_sync.* [$inst getName]]} {
    lappend lock_stages $iterm
    $iterm disconnect
  }
}
if {[llength $lock_stages] != 2} {
  error "expected the two lock synchronizer flops on the core gate's clock, found [llength $lock_stages]"
}

# Forwarded clocks off the tree
# The buffers between the core clock and each macN_clk port go; each port gets a branch of
# its own once the tree stands.
foreach index {0 1 2 3} {
  set chain {}
  set net [[$block findBTerm mac${index}_clk] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq $core_net || [llength [$net getITerms]] > 2} break
  }
  foreach inst [lreverse $chain] {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
      odb::dbNet_destroy $input
    }
  }
  set mac_net($index) [[$block findBTerm mac${index}_clk] getNet]
}

# Core trunk
# Root buffers from the gate east along the top arm, level with the gate, to the register
# files' pin channel just west of the notch, and down that channel into the band.
set die [$block getDieArea]
set corner_x [expr {[ord::dbu_to_microns [$die xMax]] / 2 - $clock_trunk_inset}]
set band_y [expr {[ord::dbu_to_microns [$die yMax]] / 2 - 2 * $clock_trunk_inset}]
lassign [$clock_gate getLocation] gate_x gate_y
set gate_x [ord::dbu_to_microns $gate_x]
set gate_y [ord::dbu_to_microns $gate_y]
set points {}
set east [expr {$corner_x - $gate_x}]
set south [expr {$gate_y - $band_y}]
set steps [expr {int(ceil(($east + $south) / $clock_trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  set along [expr {$step * ($east + $south) / $steps}]
  if {$along <= $east} {
    lappend points [list [expr {$gate_x + $along}] $gate_y]
  } else {
    lappend points [list $corner_x [expr {$gate_y - ($along - $east)}]]
  }
}

# The trunk is legalized, then fixed and kept from the tree builder, which would otherwise
# move its buffers into the band and route the root as it likes.
set trunk_net $core_net
set trunk {}
foreach point $points {
  set buffer [insert_buffer -net [get_nets [$trunk_net getName]] -buffer_cell $clock_root_buffer -location $point \
    -buffer_name clk_core_trunk -net_name clk_core_trunk_net]
  lappend trunk [$block findInst [get_full_name $buffer]]
  set trunk_net [output_net [lindex $trunk end]]
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
}
set_dont_touch [lmap buffer $trunk { get_cells [$buffer getName] }]
puts "core trunk: [llength $points] buffers to [format {(%.1f, %.1f)} {*}[lindex $points end]]"

# Trees
# Built from the clock sources, so that branches behind the clock gates are balanced with
# the rest. The partitions' clock pins are reached early by the insertion delay of their
# timing views.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[flow_hook clock_tree_options]
foreach iterm $lock_stages {
  $iterm connect [[$clock_gate findITerm CLK] getNet]
}

# Root muxes on one net a clock
# Synthesis builds each root mux as one gate that takes the functional clock on two pins,
# and the builder gives each pin a leaf buffer of its own. The timer then launches through
# the slower leg and captures through the faster one, with no common path credited past
# the shared net: at the first full sign-off the core mux's two legs were 25 ps apart at SS
# and 13 ps at FF on every core path. The leaves that feed only the mux go, and the mux's
# pins that one clock reaches share the net above them.
proc mux_leaf {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]]} {
    return ""
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne [$iterm getInst]} {
      return ""
    }
  }
  if {[llength [[$iterm getNet] getBTerms]]} {
    return ""
  }
  return $inst
}

set clock_muxes [list [net_driver [[$clock_gate findITerm CLK] getNet]] [net_driver $ref_net]]
foreach iterm [$fabric_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend clock_muxes $iterm
  }
}
foreach output $clock_muxes {
  set mux [$output getInst]
  set by_source {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set leaf [mux_leaf $iterm]
    set source [expr {$leaf eq "" ? [$iterm getNet] : [[$leaf findITerm A] getNet]}]
    dict lappend by_source [$source getName] [list $iterm $leaf]
  }
  dict for {source pins} $by_source {
    set leaves [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    if {[llength $pins] < 2 || $leaves eq [list {}]} continue
    set net [$block findNet $source]
    foreach pin $pins {
      lassign $pin iterm leaf
      $iterm disconnect
      $iterm connect $net
    }
    foreach leaf $leaves {
      if {$leaf eq ""} continue
      set output_net [output_net $leaf]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $output_net
    }
    puts "clock mux [$mux getName]: [llength $pins] pins on $source, [llength [lsearch -all -not $leaves {}]] leaves removed"
  }
}
connect_supplies
estimate_parasitics -placement

# Forwarded clocks
# A branch drops from the band down the channel west of the partition into the frame strip
# and runs along it to macN_clk. It leaves the tree one level above u_portN/clk, and is
# timed once the partitions and the registers are aligned.
foreach index {0 1 2 3} {
  set partition [$block findInst u_port$index]
  set box [$partition getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}]
  set top [expr {[ord::dbu_to_microns [$box yMax]] + 3.0}]
  set strip [expr {[ord::dbu_to_microns [$box yMin]] - 3.0}]
  set port_box [[lindex [[$block findBTerm mac${index}_clk] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

  # buffers at the top corner, at the foot of the channel, and at most a trunk step apart
  # along the strip
  set points [list [list $left $top] [list $left $strip]]
  set run [expr {$port_x - $left}]
  set hops [expr {int(ceil($run / $clock_trunk_step))}]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    lappend points [list [expr {$left + $hop * $run / $hops}] $strip]
  }
  set source [[[net_driver [[$partition findITerm clk] getNet]] getInst] findITerm A]
  set net [$source getNet]
  set branch_head ""
  for {set hop 0} {$hop < [llength $points]} {incr hop} {
    set point [lindex $points $hop]
    if {$hop == [llength $points] - 1} {
      set next $mac_net($index)
    } else {
      set next [odb::dbNet_create $block mac${index}_branch${hop}_net]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $mac_branch_buffer] mac${index}_branch$hop]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    if {$branch_head eq ""} {
      set branch_head $buffer
    }
    set net $next
  }
  set mac_head($index) $branch_head
}
connect_supplies
estimate_parasitics -placement

# Partitions against the registers
# The builder leaves the partitions' clock pins a few tens of ps apart, and their registers
# later than the top's. Delay buffers first bring every pin to the latest one, and then the
# branches that feed only the top's registers to the partitions' registers.
proc pin_arrival {pin} {
  return [clock_pin_arrival $pin slow clk_core]
}


# Delay buffers ahead of a load pin until its clock arrives by delay later
proc delay_pin {pin_name delay name} {
  set start [pin_arrival [get_pins $pin_name]]
  set count 0
  while {[pin_arrival [get_pins $pin_name]] - $start < $delay - $::clock_delay_tolerance && $count < 40} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list [get_pins $pin_name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr count
  }
  return $count
}

set partition_pins [lmap index {0 1 2 3} { string cat u_port$index/clk }]
set latest [tcl::mathfunc::max {*}[lmap pin $partition_pins { pin_arrival [get_pins $pin] }]]
foreach pin $partition_pins {
  set delay [expr {$latest - [pin_arrival [get_pins $pin]]}]
  set count [delay_pin $pin $delay [string map {/ _} $pin]_delay]
  puts [format "%s: %d delay buffers for %.1f ps" $pin $count $delay]
}

# The nets from the trunk's end to the partitions' pins, and the loads on them that lead
# only to the top's registers
set partition_nets {}
foreach pin $partition_pins {
  set net [[$block findITerm $pin] getNet]
  while {$net ne $trunk_net && $net ni $partition_nets} {
    lappend partition_nets $net
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] in $trunk} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
lappend partition_nets $trunk_net
set register_roots {}
foreach net $partition_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [output_net $inst] in $partition_nets || $inst in [array get mac_head]} continue
    lappend register_roots "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set mean [register_mean]
set delay [expr {$latest + $partition_clock_latency - $mean}]
puts [format "partition pins at %.1f ps, their registers at %.1f, the top's registers at %.1f" \
  $latest [expr {$latest + $partition_clock_latency}] $mean]
if {$delay > $clock_delay_tolerance} {
  foreach root $register_roots {
    set count [delay_pin $root $delay register_tree_delay]
    puts [format "%s: %d delay buffers for %.1f ps" $root $count $delay]
  }
}
puts [format "the top's registers at %.1f ps" [register_mean]]

# Forwarded clocks in time
# Each branch moves up the tree while its port is late, and delay buffers at its start then
# bring the port to the time at which the partition's registers see the edge.

foreach index {0 1 2 3} {
  set branch_head $mac_head($index)
  # up the tree while the port is late
  set target [expr {[pin_arrival [get_pins u_port$index/clk]] + $partition_clock_latency}]
  set arrival [port_arrival mac${index}_clk]
  set levels 1
  while {$arrival - $target > $clock_delay_tolerance} {
    set driver [net_driver [[$branch_head findITerm A] getNet]]
    if {$driver eq "" || [$driver getInst] in $trunk} break
    [$branch_head findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set target [expr {[pin_arrival [get_pins u_port$index/clk]] + $partition_clock_latency}]
    set arrival [port_arrival mac${index}_clk]
    incr levels
  }

  # delay while it is early
  set delays 0
  while {$target - $arrival > $clock_delay_tolerance && $delays < 40} {
    lassign [$branch_head getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [get_pins [$branch_head getName]/A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name mac${index}_delay -net_name mac${index}_delay_net
    estimate_parasitics -placement
    set target [expr {[pin_arrival [get_pins u_port$index/clk]] + $partition_clock_latency}]
    set arrival [port_arrival mac${index}_clk]
    incr delays
  }
  puts [format "mac%d_clk: %d levels above the partition's pin, %d delay buffers, arrival %.1f ps against %.1f at the frame registers" \
    $index $levels $delays $arrival $target]
}


# Read clocks on the core tree
# Each read clock pin (25 fF) gets a buffer of its own beside it, fed by a second buffer at
# the tree net that it taps, so that the wire to the file loads no net of the tree. The tap
# is the leaf nearest the file, or a net further up until the pin's edge comes no later
# than the core registers' mean arrival. Fed straight from higher nets, the files' wires
# had spread the tree by 50 ps.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match regfile_clock* [$inst getName]]} continue
      if {[$master isSequential] && $net ni $leaves} {
        lappend leaves $net
      }
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL" && $next ni $seen} {
          lappend seen $next
          lappend queue $next
        }
      }
    }
  }
  return $leaves
}

set regfile_target [dict create rclk [expr {[register_mean clk_core] - [dict get $regfile_clock_advance rclk]}]]
set regfile_fast_target [dict create rclk [expr {[register_mean clk_core fast] - [dict get $regfile_clock_advance rclk]}]]
set regfile_count 0
set write_clock_pins {}
foreach entry $regfile_pins {
  lassign $entry iterm root
  set pin_name [[$iterm getMTerm] getName]
  if {$pin_name eq "wclk"} {
    lappend write_clock_pins $iterm
    continue
  }
  set clock clk_core
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net under [$root getName] for [[$iterm getInst] getName]/$pin_name"
  }
  set name regfile_clock$regfile_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $regfile_clock_buffer] $name]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $regfile_tap_buffer] ${name}_tap]
  set pin_net [odb::dbNet_create $block ${name}_net]
  set wire_net [odb::dbNet_create $block ${name}_tap_net]
  [$tap findITerm A] connect $best
  [$tap findITerm Y] connect $wire_net
  [$buffer findITerm A] connect $wire_net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $tap setLocation {*}[lrange [[net_driver $best] getAvgXY] 1 2]
  $tap setPlacementStatus PLACED
  connect_supplies
  estimate_parasitics -placement
  set pin [get_pins "[[$iterm getInst] getName]/$pin_name"]
  while {[clock_pin_arrival $pin slow $clock] > [dict get $regfile_target $pin_name]} {
    set driver [[net_driver [[$tap findITerm A] getNet]] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [string match regfile_clock* [$driver getName]]} break
    [$tap findITerm A] connect [[$driver findITerm A] getNet]
    $tap setLocation {*}[lrange [[$driver findITerm A] getAvgXY] 1 2]
    estimate_parasitics -placement
  }

  # A tap one net higher can land the edge far ahead of the target: bank 4's read clock
  # came 43 ps early, beyond the port registers' 42.65 ps limit at SS. Delay buffers beside
  # the file bring a read clock back to within the tolerance at both corners, and may leave
  # it up to twice the tolerance late at SS: bank 7's, tapped at the root, came within 8 ps
  # at SS but 45 ps early at FF, since its wire scales less than the registers' buffers.
  set delays 0
  while {$pin_name in $regfile_aligned_pins && $delays < 20 \
    && [clock_pin_arrival $pin slow $clock] < [dict get $regfile_target $pin_name] + 2 * $clock_delay_tolerance \
    && ([clock_pin_arrival $pin slow $clock] < [dict get $regfile_target $pin_name] - $clock_delay_tolerance \
      || [clock_pin_arrival $pin fast $clock] < [dict get $regfile_fast_target $pin_name] - $clock_delay_tolerance)} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [get_pins $name/A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
    estimate_parasitics -placement
    incr delays
  }
  incr regfile_count
  puts [format "%s/%s from %s and %d delay buffers at %.1f ps (FF %.1f), the registers at %.1f (FF %.1f)" \
    [[$iterm getInst] getName] $pin_name [[[$tap findITerm A] getNet] getName] $delays \
    [clock_pin_arrival $pin slow $clock] [clock_pin_arrival $pin fast $clock] \
    [expr {[dict get $regfile_target $pin_name] + [dict get $regfile_clock_advance $pin_name]}] \
    [expr {[dict get $regfile_fast_target $pin_name] + [dict get $regfile_clock_advance $pin_name]}]]
}
connect_supplies
estimate_parasitics -placement

# Write clocks beside the fabric tree
# The write clocks share one branch from the fabric root: a head buffer beside the root's
# driver, a buffer in the middle of each row of files, and a buffer beside each write
# clock pin, so that every file sees three buffers and short wires from the root.
# Everything else on the root is the fabric registers' tree, which then gets delay buffers
# ahead of it until its registers' mean comes regfile_write_lead after the latest write
# clock at FF. A tree deep enough to lead by more delays the branch instead. Tapped from
# the tree after it was built, each write clock had a wire of its own from its tap, up to
# 190 um long to the far banks, that the tree's depth decided: where the tree came out
# shallow, the far banks' clocks were late even at the root, and the completions took up
# to 1,000 hold cells at the write pins.
if {[llength $write_clock_pins] != 9} {
  error "expected nine register file write clocks, found [llength $write_clock_pins]"
}

proc clock_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set root_driver [net_driver $fabric_net]
lassign [$root_driver getAvgXY] found root_x root_y
set write_net [odb::dbNet_create $block regfile_clock_write_net]
set write_head [clock_buffer $regfile_tap_buffer regfile_clock_write $fabric_net $write_net $root_x $root_y]

# files by row
set rows {}
foreach iterm $write_clock_pins {
  dict lappend rows [lindex [[$iterm getInst] getLocation] 1] $iterm
}
set write_pin_names {}
set index 0
set row_index 0
foreach row_y [lsort -integer [dict keys $rows]] {
  set xs {}
  set ys {}
  foreach iterm [dict get $rows $row_y] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set row_net [odb::dbNet_create $block regfile_clock_write_row${row_index}_net]
  clock_buffer $regfile_tap_buffer regfile_clock_write_row$row_index $write_net $row_net $middle_x $middle_y
  foreach iterm [dict get $rows $row_y] {
    lassign [$iterm getAvgXY] found x y
    set name regfile_clock_write$index
    set pin_net [odb::dbNet_create $block ${name}_net]
    clock_buffer $regfile_clock_buffer $name $row_net $pin_net $x $y
    $iterm connect $pin_net
    lappend write_pin_names "[[$iterm getInst] getName]/wclk"
    incr index
  }
  incr row_index
}
connect_supplies
estimate_parasitics -placement

# How far the fabric registers' mean comes after the latest write clock, at one corner
proc write_lead {corner} {
  set latest [tcl::mathfunc::max {*}[lmap pin $::write_pin_names { clock_pin_arrival [get_pins $pin] $corner clk_fabric }]]
  return [expr {[register_mean clk_fabric $corner] - $latest}]
}

set root_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
set tree_loads {}
foreach iterm [$fabric_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $write_head} continue
  lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set tree_delays 0
while {[write_lead fast] < $regfile_write_lead && $tree_delays < 40} {
  set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $tree_loads] -location $root_location \
    -buffer_name fabric_tree_delay -net_name fabric_tree_delay_net]
  set tree_loads [list [get_full_name $buffer]/A]
  estimate_parasitics -placement
  incr tree_delays
}
set branch_delays 0
while {[write_lead fast] > $regfile_write_lead + 2 * $clock_delay_tolerance && $branch_delays < 40} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins regfile_clock_write/A] -location $root_location \
    -buffer_name regfile_clock_write_delay -net_name regfile_clock_write_delay_net
  estimate_parasitics -placement
  incr branch_delays
}
foreach pin $write_pin_names {
  puts [format "%s from regfile_clock_write at %.1f ps (FF %.1f)" $pin \
    [clock_pin_arrival [get_pins $pin] slow clk_fabric] [clock_pin_arrival [get_pins $pin] fast clk_fabric]]
}
puts [format "write clocks: %d delay buffers ahead of the fabric tree, %d on the branch; the fabric registers %.1f ps after the latest at SS and %.1f at FF, at %.1f ps (FF %.1f)" \
  $tree_delays $branch_delays [write_lead slow] [write_lead fast] [register_mean clk_fabric slow] [register_mean clk_fabric fast]]

# Test clock legs
# In shift test_clk reaches the registers through the test leg of each root mux and the
# functional tree behind it. The trees' latencies differ by several hundred ps, which the
# chains' lockup latches cover but the shift mode's other paths and its ports do not, so
# every leg but the latest gets delay buffers ahead of its mux. The legs are timed with a
# clock of the flow's own on test_clk, since the functional constraints hold it at 0. The
# fabric tree comes a margin later than the others: its leg is the longest wire, which the
# estimate prices worst, and the host ports' outputs, launched on it, count from the mean
# arrival that the core registers set. Balanced without it at the slow corner, those outputs
# missed hold by 27 ps at the fast one; balanced at the fast one, by 214 ps at the slow one.
set test_legs {}
set queue [list [[$block findBTerm test_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [output_net $inst]
    } else {
      dict lappend test_legs [$inst getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[dict size $test_legs] != 3} {
  error "expected test_clk at three root muxes, found [dict keys $test_legs]"
}

# Repeaters on the long legs
# test_clk enters on the west edge, and the fabric mux stands at the notch's corner, about
# 450 um away. Left to the repair of the placement step, that leg reached its mux 807 ps
# after the pin at SS and 716 ps at FF: a wire's delay, which scales little between the
# corners, against the core tree's buffers, which scale by half, so no delay cell could
# balance the two at both corners. A leg longer than the trunk's step gets root buffers a
# step apart along the way, so that it scales as the trees do.
dict for {mux pins} $test_legs {
  set pin_iterm [$block findITerm [lindex $pins 0]]
  set driver [net_driver [$pin_iterm getNet]]
  lassign [$driver getAvgXY] found from_x from_y
  lassign [$pin_iterm getAvgXY] found to_x to_y
  set from_x [ord::dbu_to_microns $from_x]
  set from_y [ord::dbu_to_microns $from_y]
  set to_x [ord::dbu_to_microns $to_x]
  set to_y [ord::dbu_to_microns $to_y]
  set across [expr {$to_x - $from_x}]
  set up [expr {$to_y - $from_y}]
  set length [expr {abs($across) + abs($up)}]
  set steps [expr {int(floor($length / $clock_trunk_step))}]
  set net ""
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $length / ($steps + 1)}]
    if {$along <= abs($across)} {
      set point [list [expr {$from_x + ($across < 0 ? -$along : $along)}] $from_y]
    } else {
      set rest [expr {$along - abs($across)}]
      set point [list $to_x [expr {$from_y + ($up < 0 ? -$rest : $rest)}]]
    }
    if {$net eq ""} {
      set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pins] -location $point \
        -buffer_name test_leg_repeater -net_name test_leg_repeater_net]
    } else {
      set buffer [insert_buffer -net [get_nets $net] -buffer_cell $clock_root_buffer -location $point \
        -buffer_name test_leg_repeater -net_name test_leg_repeater_net]
    }
    set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  }
  puts [format "test leg at %s: %.0f um from its driver, %d repeaters" $mux $length $steps]
}

unset_case_analysis [get_ports test_clk]
create_clock -name flow_test_clock -period 10000 [get_ports test_clk]
set_propagated_clock [get_clocks flow_test_clock]
estimate_parasitics -placement
# Each leg is timed at the slow and the fast corner, since its wire and its delay buffers
# scale apart: balanced at the slow corner alone with an 80 ps margin on the fabric leg, the
# host outputs' shift hold met by 46 ps at SS and missed by 43 ps at FF.
set leg_time {}
set leg_margin {}
dict for {mux pins} $test_legs {
  set output [get_pins $mux/Y]
  set clock ""
  foreach candidate {clk_core clk_fabric clk_ref} {
    if {[clock_pin_arrival $output slow $candidate] ne ""} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "no functional clock leaves the mux $mux"
  }
  foreach corner {slow fast} {
    set latency [expr {[register_mean $clock $corner] - [clock_pin_arrival $output $corner $clock]}]
    set arrival [clock_pin_arrival [get_pins [lindex $pins 0]] $corner flow_test_clock]
    dict set leg_time $corner $mux [expr {$arrival + $latency}]
    puts [format "test leg at %s (%s, %s): %.1f ps to the mux, %.1f ps behind it" $mux $clock $corner $arrival $latency]
  }
  dict set leg_margin $mux [expr {$clock eq "clk_fabric" ? $test_clock_fabric_margin : 0.0}]
}
set latest {}
foreach corner {slow fast} {
  dict set latest $corner [tcl::mathfunc::max {*}[dict values [dict get $leg_time $corner]]]
}

# How far a leg still lies ahead of where it should be, at the worse of the two corners
proc leg_shortfall {mux pin starts} {
  global leg_time latest leg_margin
  set worst -1e9
  foreach corner {slow fast} {
    set added [expr {[clock_pin_arrival [get_pins $pin] $corner flow_test_clock] - [dict get $starts $corner]}]
    set short [expr {[dict get $latest $corner] + [dict get $leg_margin $mux] \
      - [dict get $leg_time $corner $mux] - $added}]
    set worst [expr {max($worst, $short)}]
  }
  return $worst
}

dict for {mux pins} $test_legs {
  set pin [lindex $pins 0]
  set starts {}
  foreach corner {slow fast} {
    dict set starts $corner [clock_pin_arrival [get_pins $pin] $corner flow_test_clock]
  }
  set count 0
  while {[leg_shortfall $mux $pin $starts] > $test_clock_tolerance && $count < 60} {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name test_leg_delay -net_name test_leg_delay_net
    estimate_parasitics -placement
    incr count
  }
  puts [format "test leg at %s: %d delay buffers, %.1f ps later at SS and %.1f at FF" $mux $count \
    [expr {[clock_pin_arrival [get_pins $pin] slow flow_test_clock] - [dict get $starts slow]}] \
    [expr {[clock_pin_arrival [get_pins $pin] fast flow_test_clock] - [dict get $starts fast]}]]
}
delete_clock [get_clocks flow_test_clock]
set_case_analysis 0 [get_ports test_clk]

# The chains' output nets stay open to repair here, unlike the partition's: a chain
# ends up to 200 um from its port, and that wire needs repair's buffers (406 ps of slew
# without them).
scan_reorder_by_leaf $scan_first_stages
detailed_placement
check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt

# Port budgets on the built trees
estimate_parasitics -placement
read_constraints_on_tree
report_clock_tree ${flow_stage}_tree $clock_name {tx*_ready} {tx*_valid}
report_clock_tree ${flow_stage}_tree_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs
report_corners ${flow_stage}_tree

# Frame ports' ready inputs
# txN_ready into u_portN/tx_ready needs delay cells for hold at FF. The partition's budget
# on tx_ready leaves its setup at SS the room that they take, so repair places them.

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Once routed, each forwarded clock lands up to 8.6 ps before its partition's frame
# registers at FF, which the repair above does not see: port 0's MAC kept -3.8 ps of
# txN_ready hold and flat hold 4.8 ps. One buffer more ahead of each partition's
# tx_ready pin, where every txN_ready kept 23 ps or more of setup at SS.
foreach index {0 1 2 3} {
  set pin [[$block findInst u_port$index] findITerm tx_ready]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $kit_buffer -load_pins [list [get_pins u_port$index/tx_ready]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name tx${index}_ready_pad -net_name tx${index}_ready_pad_net
}
buffer_bare_ports
detailed_placement
check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt

estimate_parasitics -placement
report_clock_tree $flow_stage $clock_name {tx*_ready} {tx*_valid}
set flow_clock_offset [report_clock_tree ${flow_stage}_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs]
save_stage $flow_stage
report_stage $flow_stage
report_corners $flow_stage
report_worst_paths $flow_stage 20
top_check_timing $flow_stage
finish_stage $flow_stage {sdc macros supplies_legal clock}
