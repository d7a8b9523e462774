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
# synchronizer's first stage: the last flop that is not one moves to the end.
proc scan_stitch {chain_count in_port out_port first_stages} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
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
