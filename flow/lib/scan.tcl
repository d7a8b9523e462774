# Scan insertion by database edits: flop swap after the floorplan, stitching by place
# after a first global placement

# Replaces each flop that has a scan twin by the twin, under the same name and on the same
# nets, with its scan enable on the enable port. Scan inputs stay open until stitching.
proc scan_swap {twins enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set flops [lmap inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach inst $flops {
    set twin [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
  }
  return [llength $flops]
}

# The net on an instance's pin, made if the pin is open
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A buffer from net to net, placed at a point in dbu
proc scan_buffer {name from to x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::kit_buffer] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitches the scan flops into equal chains by place. The flops are cut into groups by x,
# and each chain walks down the left half of its group and up the right half, so that it
# starts and ends near the top edge where the scan ports are. A chain never ends on a
# synchronizer's first stage: the last flop that is not one moves to the end. Spare flops
# stay out of the chains.
proc scan_stitch {chain_count in_port out_port first_stages} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_is_spare $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lrange $flops [expr {$chain * $total / $chain_count}] \
      [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $group] / 2}]
    set order [concat [lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $group $half end]]]
    set order [lmap flop $order { lindex $flop 2 }]

    set last [expr {[llength $order] - 1}]
    set keep $last
    while {$keep >= 0 && [scan_is_first_stage [lindex $order $keep] $first_stages]} {
      incr keep -1
    }
    if {$keep < 0} {
      error "scan chain $chain holds only synchronizer first stages"
    }
    if {$keep != $last} {
      set order [linsert [lreplace $order $keep $keep] end [lindex $order $keep]]
    }

    # scan input port, through a buffer, to the first flop
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $in_net
    }
    set head [odb::dbNet_create $block "scan_chain${chain}_head"]
    lassign [[lindex $order 0] getLocation] x y
    scan_buffer "scan_chain${chain}_in" $in_net $head $x $y

    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_pin_net $inst QN]
    }

    # last flop, through a buffer, to the scan output port
    set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_unloaded $driver
      }
    }
    lassign [[lindex $order end] getLocation] x y
    scan_buffer "scan_chain${chain}_out" $previous $out_net $x $y
    puts "scan chain $chain: [llength $order] flops"
  }
}

# A spare cell, which a later metal change may stitch in by hand
proc scan_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc scan_is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Removes a cell that drives nothing any more, and the tie or buffer behind it in turn
proc scan_remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Chains in leaf order
# The chains are stitched by place before the clock tree exists, so most hops join flops on
# different leaves, whose clock paths part high in the tree: the derates on the parted
# branches cost those hops about 14 ps of hold against hops within one leaf. Once the tree
# is built, each run of flops between two fixed chain elements (the input buffer, a lockup
# latch, the output cell) is walked again leaf by leaf. Every chain keeps its flops, its
# length and its fixed elements.
proc scan_reorder_by_leaf {first_stages} {
  set block [ord::get_db_block]
  set exits {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match scan_chain*_out $name]} {
      lappend exits [$inst findITerm A]
    } elseif {[string match scan_chain*_lockup* $name]} {
      lappend exits [$inst findITerm D]
    }
  }
  set stale {}
  set hops 0
  set leaf_changes 0
  foreach exit $exits {
    lassign [scan_segment $exit] entry flops stale_nets
    lappend stale {*}$stale_nets
    if {![llength $flops]} continue
    set order [scan_leaf_order $entry $flops $first_stages]

    set previous $entry
    set previous_leaf ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_pin_net $flop QN]
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_changes
      }
      set previous_leaf $leaf
      incr hops
    }
    $exit disconnect
    $exit connect $previous
  }
  # Buffers that served only the old hops
  foreach name [lsort -unique [lmap net $stale { $net getName }]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      scan_remove_unloaded [$driver getInst]
    }
  }
  puts "scan chains in leaf order: $hops flops, $leaf_changes hops between leaves"

  # The chains are checked as this stage leaves them, once its repairs are done.
  require_stage_check scan
  return $leaf_changes
}

# Nets from each chain's output cell to its scan output port. Timing repair may hang a
# flop's other loads on the output cell, which buffers the same bit, and the chain then no
# longer reaches its port alone. These nets stay out of repair's reach from the walk on.
proc scan_protect_outputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^scan_chain\d+_out$} [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr count
      if {[llength [$net getBTerms]]} break
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
      }]
      if {[llength $loads] != 1} break
      set output [[[lindex $loads 0] getInst] getFirstOutput]
      if {$output eq "NULL"} break
      set net [$output getNet]
    }
  }
  puts "scan outputs: $count nets kept from repair"
}

# Walks a chain back from an exit pin to the element before its run of flops: returns the
# net that this element drives, the flops in chain order and the nets left behind. Placement
# repair may have put buffers or inverters of a flop's other loads on a hop: the new hops
# start at the flop's own pin and leave those cells to the other loads.
proc scan_segment {exit} {
  set flops {}
  set stale {}
  set pin $exit
  set limit [llength [[ord::get_db_block] getInsts]]
  while 1 {
    if {[incr limit -1] < 0} {
      error "scan chain loops before [[$exit getInst] getName]"
    }
    set net [$pin getNet]
    lappend stale $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan chain broken at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set pin [$inst findITerm SI]
    } elseif {[scan_is_fixed $inst]} {
      return [list $net $flops $stale]
    } elseif {[llength [scan_inputs $inst]] == 1} {
      set pin [lindex [scan_inputs $inst] 0]
    } else {
      error "scan chain passes [$inst getName] ($master) before [[$pin getInst] getName]"
    }
  }
}

# Connected signal inputs of a cell
proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A chain's own input cell or lockup latch, or the buffer of a scan input port
proc scan_is_fixed {inst} {
  if {[string match scan_chain* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Flops of one run in leaf order. The leaves follow the run's old order, each at the mean
# place of its flops in it, so that the run still starts near its entry and ends near the
# cell that follows it; within a leaf the nearest flop comes next. A synchronizer's first
# stage never ends the run.
proc scan_leaf_order {entry flops first_stages} {
  set leaves {}
  set index 0
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend leaves $leaf $flop
    dict incr position $leaf $index
    incr index
  }
  set ranked [lsort -real -index 1 [lmap leaf [dict keys $leaves] {
    list $leaf [expr {double([dict get $position $leaf]) / [llength [dict get $leaves $leaf]]}]
  }]]
  set driver [[$entry getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set order {}
  foreach entry_rank $ranked {
    set members [dict get $leaves [lindex $entry_rank 0]]
    while {[llength $members]} {
      set next 0
      set next_distance -1
      set index 0
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$next_distance < 0 || $distance < $next_distance} {
          set next $index
          set next_distance $distance
        }
        incr index
      }
      set flop [lindex $members $next]
      set members [lreplace $members $next $next]
      lappend order $flop
      lassign [$flop getLocation] x y
    }
  }
  set keep [expr {[llength $order] - 1}]
  while {$keep >= 0 && [scan_is_first_stage [lindex $order $keep] $first_stages]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "a scan run holds only synchronizer first stages"
  }
  return [linsert [lreplace $order $keep $keep] end [lindex $order $keep]]
}

# Chains as built
# Each chain is traced back from its output cell, run by run across its lockup latches, to
# its input cell. Returns one entry a chain: its index, the ports that it runs between, its
# flops in order and the last flop of each run before a lockup latch.
proc scan_chain_trace {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![regexp {^scan_chain(\d+)_out$} [$inst getName] -> index]} continue
    set out_port [scan_port_ahead [$inst getFirstOutput]]
    set pin [$inst findITerm A]
    set flops {}
    set latch_ends {}
    set before_latch 0
    while 1 {
      lassign [scan_segment $pin] entry run
      if {$before_latch && [llength $run]} {
        lappend latch_ends [lindex $run end]
      }
      set flops [concat $run $flops]
      set start [[$entry getFirstOutput] getInst]
      if {![string match scan_chain*_lockup* [$start getName]]} break
      set pin [$start findITerm D]
      set before_latch 1
    }
    set in_port [scan_port_behind [lindex [scan_inputs $start] 0]]
    lappend chains [list $index $in_port $out_port $flops $latch_ends]
  }
  return [lsort -integer -index 0 $chains]
}

# The port that a chain's output cell reaches through single-input cells
proc scan_port_ahead {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [scan_inputs [[lindex $loads 0] getInst]]] != 1} {
      return ""
    }
    set output [[[lindex $loads 0] getInst] getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# The port behind a chain's input cell, through single-input cells
proc scan_port_behind {iterm} {
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [scan_inputs [$driver getInst]]] != 1} {
      return ""
    }
    set iterm [lindex [scan_inputs [$driver getInst]] 0]
  }
  return ""
}

# Chain count, ports, membership, balance and ends, as the chains stand. The lengths may
# differ by one flop, or by 1% of the longest chain. No chain, and no run before a lockup
# latch, ends on a synchronizer's first stage. Writes STAGE.scan_chains.rpt.
proc check_scan {stage} {
  set faults {}
  if {[catch {scan_chain_trace} chains]} {
    return [list "chains not traced: $chains"]
  }
  set report [open $::flow_reports/$stage.scan_chains.rpt w]
  puts $report [format "%-6s %-14s %-14s %6s %8s  %s" chain from to flops latches "last flop"]
  set stitched {}
  set lengths {}
  foreach chain $chains {
    lassign $chain index in_port out_port flops latch_ends
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    puts $report [format "%-6s %-14s %-14s %6d %8d  %s" $index $in_port $out_port [llength $flops] \
      [llength $latch_ends] $last]
    lappend lengths [llength $flops]
    if {$in_port ne "scan_in\[$index\]" || $out_port ne "scan_out\[$index\]"} {
      lappend faults "chain $index runs from '$in_port' to '$out_port'"
    }
    foreach flop $flops {
      dict incr stitched [$flop getName]
    }
    if {![llength $flops]} {
      lappend faults "chain $index holds no flop"
    } elseif {[scan_is_first_stage [lindex $flops end] $::scan_first_stages]} {
      lappend faults "chain $index ends on the synchronizer stage $last"
    }
    foreach flop $latch_ends {
      if {[scan_is_first_stage $flop $::scan_first_stages]} {
        lappend faults "chain $index meets a lockup latch after the synchronizer stage [$flop getName]"
      }
    }
  }
  close $report

  if {[llength $chains] != $::scan_chains} {
    lappend faults "[llength $chains] chains traced, [set ::scan_chains] built"
  }
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_is_spare $inst]
        && ![dict exists $stitched [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    lappend faults "[llength $loose] scan flops are in no chain, such as [lindex $loose 0]"
  }
  dict for {name count} $stitched {
    if {$count > 1} {
      lappend faults "$name is in $count chains"
    }
  }
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > max(1, 0.01 * $longest)} {
      lappend faults "chains are unbalanced: $lengths flops"
    }
  }
  puts "scan chains: [llength $chains] of $lengths flops"
  return $faults
}
