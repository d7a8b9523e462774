# Scan chains of tso_top by clock tree, with lockup latches between trees

# The net behind a port, past its port buffer if it has one
proc port_net_inside {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return $net
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return $net
}

# Flops in a serpentine order: columns of the given width from west to east (or east to
# west), walked down and up in turn
proc scan_serpentine {flops column_width eastward} {
  set columns {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $flop]
  }
  set order {}
  set down 1
  foreach column [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] [dict keys $columns]] {
    set sorted [lsort -integer -index 0 [expr {$down ? "-decreasing" : "-increasing"}] [dict get $columns $column]]
    lappend order {*}[lmap entry $sorted { lindex $entry 1 }]
    set down [expr {!$down}]
  }
  return $order
}

# Stitches the top's scan flops into chain_count chains on ports in_port[first+k] and
# out_port[first+k]. The flops are taken tree by tree, each tree in a serpentine that
# starts where the one before ended, and the order is cut into equal chains. Where a chain passes from one tree to the next, a latch
# that is open while the earlier tree's clock is low holds the bit for half a cycle. Each
# chain's output is gated by test_mode, so that scan_out stays 0 in functional operation.
# No chain ends on a synchronizer's first stage.
proc top_scan_stitch {chain_count first in_port out_port clocks first_stages latch_cell gate_cell} {
  set block [ord::get_db_block]
  set column_width [ord::microns_to_dbu 20.0]

  set tree_of {}
  foreach clock $clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set tree_of [get_full_name $cell] $clock
    }
  }
  set flops_by_tree {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_is_spare $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $tree_of $name]} {
      error "scan flop $name is on none of the clocks $clocks"
    }
    dict lappend flops_by_tree [dict get $tree_of $name] $inst
  }
  # A tree's last flop feeds the lockup latch into the next tree, so, as at a chain's end,
  # the last flop that is not a synchronizer's first stage moves to the end of its tree.
  set order {}
  set eastward 1
  foreach clock $clocks {
    if {[dict exists $flops_by_tree $clock]} {
      puts "scan flops on $clock: [llength [dict get $flops_by_tree $clock]]"
      set tree [scan_serpentine [dict get $flops_by_tree $clock] $column_width $eastward]
      set keep [expr {[llength $tree] - 1}]
      while {$keep >= 0 && [scan_is_first_stage [lindex $tree $keep] $first_stages]} {
        incr keep -1
      }
      if {$keep >= 0} {
        set tree [linsert [lreplace $tree $keep $keep] end [lindex $tree $keep]]
      }
      foreach flop $tree {
        lappend order [list $flop $clock]
      }
      set eastward [expr {!$eastward}]
    }
  }

  set test_mode [port_net_inside test_mode]
  set latch_master [[ord::get_db] findMaster $latch_cell]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set total [llength $order]
  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set links [lrange $order [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

    # A first stage never ends the chain: the last flop that is not one moves to the end.
    set last [expr {[llength $links] - 1}]
    set keep $last
    while {$keep >= 0 && [scan_is_first_stage [lindex $links $keep 0] $first_stages]} {
      incr keep -1
    }
    if {$keep < 0} {
      error "scan chain $chain holds only synchronizer first stages"
    }
    if {$keep != $last} {
      set links [linsert [lreplace $links $keep $keep] end [lindex $links $keep]]
    }

    # scan input port, through a buffer, to the first flop
    set port_index [expr {$first + $chain}]
    set in_term [$block findBTerm "$in_port\[$port_index\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$in_port\[$port_index\]"]
      $in_term connect $in_net
    }
    set head [odb::dbNet_create $block "scan_chain${port_index}_head"]
    lassign [[lindex $links 0 0] getLocation] x y
    scan_buffer "scan_chain${port_index}_in" $in_net $head $x $y

    set previous $head
    set previous_tree [lindex $links 0 1]
    set previous_flop ""
    foreach link $links {
      lassign $link inst tree
      if {$tree ne $previous_tree} {
        set latch [odb::dbInst_create $block $latch_master "scan_chain${port_index}_lockup$latches"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_chain${port_index}_lockup${latches}_q"]
        [$latch findITerm Q] connect $previous
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "scan chain $port_index: lockup latch from $previous_tree to $tree after [$previous_flop getName]"
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [scan_pin_net $inst QN]
      set previous_tree $tree
      set previous_flop $inst
    }

    # last flop, through a gate that test_mode opens, to the scan output port
    set out_net [[$block findBTerm "$out_port\[$port_index\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_unloaded $driver
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_chain${port_index}_out"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    lassign [$previous_flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan chain $port_index: [llength $links] flops"
  }
  return $latches
}
