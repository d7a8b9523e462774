# Spare cells for metal-only changes
#
# A group is one row of kit cells that a small logic fix needs, named spare_GROUP_KIND,
# with every input on the group's tie cells and every output open. Groups are placed at
# the end of the power grid stage, on free sites of the rows, and stay FIXED and
# dont_touch through repair, the clock tree and fill.

# Kinds of a group, in row order: name, master and the tie that each input takes.
# The kit has no 2:1 mux, so an AO22 with the inverter on its select serves; a NAND2 or
# NOR2 with one input moved to a tie is a second inverter. The flops are the design's
# own: SDFHx1, the scan flop that every plain flop becomes, so that a change can stitch a
# spare into a chain, and DFFASRHQNx1, the only flop with an asynchronous reset, which
# the reset synchronizers use. Its set and reset take the high tie, so that it never
# sits in both at once.
set spare_kinds {
  tielo  TIELOx1_ASAP7_75t_R      {}
  tiehi  TIEHIx1_ASAP7_75t_R      {}
  inv    INVx2_ASAP7_75t_R        {A lo}
  nand2  NAND2x1_ASAP7_75t_R      {A lo B lo}
  nor2   NOR2x1_ASAP7_75t_R       {A lo B lo}
  aoi21  AOI21x1_ASAP7_75t_R      {A1 lo A2 lo B lo}
  oai21  OAI21x1_ASAP7_75t_R      {A1 lo A2 lo B lo}
  mux2   AO22x1_ASAP7_75t_R       {A1 lo A2 lo B1 lo B2 lo}
  flop   SDFHx1_ASAP7_75t_R       {CLK lo D lo SE lo SI lo}
  rflop  DFFASRHQNx1_ASAP7_75t_R  {CLK lo D lo SETN hi RESETN hi}
}

# Width of one group in dbu, its cells abutted
proc spare_group_width {} {
  set width 0
  foreach {kind master ties} $::spare_kinds {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

# Free spans of every row, as {y x1 x2 row} in dbu, with the placed cells, the macros and
# their halos and the placement blockages taken out
proc spare_free_spans {halo} {
  set block [ord::get_db_block]
  # Row cells by the row they stand in; macros and blockages against every row
  set in_row {}
  set large {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set margin [ord::microns_to_dbu $halo]
      lappend large [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } else {
      dict lappend in_row [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set cuts {}
    set nearby $large
    if {[dict exists $in_row $y1]} {
      lappend nearby {*}[dict get $in_row $y1]
    }
    foreach area $nearby {
      lassign $area x1 ay1 x2 ay2
      if {$ay1 < $y2 && $ay2 > $y1 && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend cuts [list $x1 $x2]
      }
    }
    set left [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 > $left} {
        lappend spans [list $y1 $left $x1 $row]
      }
      set left [expr {max($left, $x2)}]
    }
    if {$left < [$box xMax]} {
      lappend spans [list $y1 $left [$box xMax] $row]
    }
  }
  return $spans
}

# Places one group as near as the rows allow to (x, y) in microns, within reach microns.
# Returns the group's centre in dbu, or nothing if no free span is within reach. The
# spans list is narrowed by what the group takes.
proc spare_place_group {group x y reach spans_var} {
  upvar $spans_var spans
  set block [ord::get_db_block]
  set width [spare_group_width]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu $reach]

  set best -1
  set best_cost 0
  set index 0
  foreach span $spans {
    lassign $span row_y x1 x2 row
    set site [$row getSpacing]
    lassign [$row getOrigin] origin_x
    # Sites at each end stay free, so that no spare abuts a tap or another group.
    set low [expr {$x1 + 2 * $site}]
    set high [expr {$x2 - 2 * $site - $width}]
    if {$high < $low} {
      incr index
      continue
    }
    set left [expr {min(max($target_x - $width / 2, $low), $high)}]
    set left [expr {$origin_x + (($left - $origin_x + $site - 1) / $site) * $site}]
    if {$left > $high} {
      incr index
      continue
    }
    set cost [expr {abs($left + $width / 2 - $target_x) + abs($row_y - $target_y)}]
    if {$cost <= $reach && ($best < 0 || $cost < $best_cost)} {
      set best $index
      set best_cost $cost
      set best_left $left
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }

  lassign [lindex $spans $best] row_y x1 x2 row
  set nets {}
  foreach tie {lo hi} {
    dict set nets $tie [odb::dbNet_create $block "spare_${group}_$tie"]
  }
  set left $best_left
  foreach {kind master ties} $::spare_kinds {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_${group}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    switch $kind {
      tielo { [$inst findITerm L] connect [dict get $nets lo] }
      tiehi { [$inst findITerm H] connect [dict get $nets hi] }
    }
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    incr left [[$inst getMaster] getWidth]
  }
  set spans [lreplace $spans $best $best [list $row_y $x1 $best_left $row] [list $row_y $left $x2 $row]]
  return [list [expr {($best_left + $left) / 2}] [expr {$row_y + [[$row getSite] getHeight] / 2}]]
}

# Groups such that every point of the free rows lies within radius microns of one. The
# rows are sampled every 5 um; groups go first at the points of a hexagonal lattice of that
# radius, where one still covers a sample, then at any sample left uncovered. Extra groups
# go around each point of dense, a list of {name x y}, dense_count of them at dense_pitch
# microns. Returns the number of groups.
proc spare_insert {radius halo {dense {}} {dense_pitch 0} {dense_count 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans [spare_free_spans $halo]
  set step [ord::microns_to_dbu 5.0]
  set reach [ord::microns_to_dbu $radius]

  set samples {}
  foreach span $spans {
    lassign $span y x1 x2 row
    if {$y % $step >= [[$row getSite] getHeight]} continue
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
      lappend samples [list $x $y]
    }
  }
  set uncovered [lsearch -all -inline -not $samples {}]

  set count 0
  set lattice_x [expr {$radius * sqrt(3.0)}]
  set lattice_y [expr {$radius * 1.5}]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set points {}
  set line 0
  for {set y [expr {$y0 + $radius / 2}]} {$y < $y1 + $radius / 2} {set y [expr {$y + $lattice_y}]} {
    set shift [expr {($line % 2) * $lattice_x / 2}]
    for {set x [expr {$x0 + $shift}]} {$x < $x1 + $lattice_x / 2} {set x [expr {$x + $lattice_x}]} {
      lappend points [list $x $y]
    }
    incr line
  }
  foreach point $points {
    lassign $point x y
    if {![spare_covers $uncovered [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $reach]} continue
    set centre [spare_place_group [format g%03d $count] $x $y $radius spans]
    if {[llength $centre]} {
      set uncovered [spare_uncovered $uncovered {*}$centre $reach]
      incr count
    }
  }
  while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y
    set centre [spare_place_group [format g%03d $count] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      $radius spans]
    if {![llength $centre]} {
      error "no room for a spare group within $radius um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    set uncovered [spare_uncovered $uncovered {*}$centre $reach]
    incr count
  }

  # Around the named points
  foreach point $dense {
    lassign $point name x y
    for {set index 0} {$index < $dense_count} {incr index} {
      set angle [expr {2 * 3.14159265 * $index / $dense_count}]
      set px [expr {$x + $dense_pitch * cos($angle)}]
      set py [expr {$y + $dense_pitch * sin($angle)}]
      if {![llength [spare_place_group [format %s%d $name $index] $px $py $dense_pitch spans]]} {
        error "no room for spare group $name$index near ($x, $y)"
      }
      incr count
    }
  }

  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
  puts "spare groups: $count of [expr {[llength $::spare_kinds] / 3}] cells each, every row within $radius um of one"
  return $count
}

proc spare_covers {samples x y reach} {
  foreach sample $samples {
    lassign $sample sx sy
    if {hypot($sx - $x, $sy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc spare_uncovered {samples x y reach} {
  return [lmap sample $samples {
    lassign $sample sx sy
    if {hypot($sx - $x, $sy - $y) <= $reach} continue
    set sample
  }]
}
