# Core ring to the supply pads
# The kit's pads carry their core supply bars 2 to 40 um inside their core edge (VSS on
# TopMetal1 next to the edge, VDD on TopMetal1 behind it and, in a VDD pad, on TopMetal2),
# and pdngen's -connect_to_pads reached only a few of them. Every core VDD and VSS pad gets
# straps of its own from its bar to its ring, with TopVia2 arrays where a strap changes
# layer, and a block pin on each strap's end over the pad, so the grid is fed from the pads.
# The kit's decks want no TopMetal1 or TopMetal2 wider than 30 um without slits (Slt.c.TM1,
# Slt.c.TM2), so a pad's strap is drawn as parallel stripes of at most 28 um, 2.5 um apart,
# each with its own arrays, and kept 3 um from any supply stripe of the grid that runs
# alongside it, which would otherwise merge with it into a wider shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pad_dbu $dbu
set core [$block getCoreArea]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set via [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$via eq "NULL"} {
  error "pad straps: no 10 x 10 um TopVia2 array in the grid to copy"
}
set via_size [expr {10 * $dbu}]
set margin [expr {3 * $dbu}]

# shapes of a net on a layer, from its special wires
proc layer_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# every free interval of [low, high] along one axis, clear of the blocking boxes
proc free_spans {low high blocks axis margin} {
  set cuts {}
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} { lappend cuts [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] } \
    else { lappend cuts [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]] }
  }
  set spans {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c1 <= $start} continue
    if {$c0 >= $high} break
    if {$c0 > $start} { lappend spans [list $start $c0] }
    set start [expr {max($start, $c1)}]
  }
  if {$high > $start} { lappend spans [list $start $high] }
  return $spans
}

# Stripes across a free interval: 22 um wide (two 10 um arrays side by side) and 2.5 um apart,
# the last one taking what is left up to 28 um; none narrower than 12 um.
proc stripe_spans {a b} {
  set dbu $::pad_dbu
  set width [expr {22 * $dbu}]
  set widest [expr {28 * $dbu}]
  set narrowest [expr {12 * $dbu}]
  set gap [expr {$dbu * 5 / 2}]
  set stripes {}
  while {$b - $a >= $narrowest} {
    set rest [expr {$b - $a}]
    if {$rest <= $widest} {
      set w $rest
    } elseif {$rest - $width - $gap < $narrowest} {
      set w $widest
    } else {
      set w $width
    }
    lappend stripes [list $a [expr {$a + $w}]]
    set a [expr {$a + $w + $gap}]
  }
  return $stripes
}

# Places for TopVia2 arrays inside a rectangle, on a 12 um grid, each clear by the cut
# spacing of every array already drawn (pdngen's included)
proc via_spots {box size} {
  set dbu $::pad_dbu
  lassign $box x0 y0 x1 y1
  set spots {}
  set pitch [expr {$size + $size / 5}]
  # TV2.b: 1.06 um between cuts; the arrays' cuts sit 0.5 um inside their outline
  set space [expr {$dbu / 10}]
  for {set x [expr {$x0 + $size / 2}]} {$x + $size / 2 <= $x1} {incr x $pitch} {
    for {set y [expr {$y0 + $size / 2}]} {$y + $size / 2 <= $y1} {incr y $pitch} {
      set here [list [expr {$x - $size / 2}] [expr {$y - $size / 2}] [expr {$x + $size / 2}] [expr {$y + $size / 2}]]
      set clear 1
      foreach other $::pad_arrays_drawn {
        lassign $other ox0 oy0 ox1 oy1
        if {[lindex $here 0] < $ox1 + $space && $ox0 < [lindex $here 2] + $space &&
            [lindex $here 1] < $oy1 + $space && $oy0 < [lindex $here 3] + $space} { set clear 0; break }
      }
      if {$clear} { lappend spots [list $x $y] }
    }
  }
  return $spots
}

proc via_draw {swire via spots size} {
  foreach spot $spots {
    lassign $spot x y
    odb::dbSBox_create $swire $via $x $y STRIPE
    lappend ::pad_arrays_drawn [list [expr {$x - $size / 2}] [expr {$y - $size / 2}] [expr {$x + $size / 2}] [expr {$y + $size / 2}]]
  }
  return [llength $spots]
}

proc strap_is_tv2 {box} {
  if {![$box isVia]} { return 0 }
  set block_via [$box getBlockVia]
  if {$block_via eq "NULL"} { return 0 }
  return [expr {[[$block_via getTopLayer] getName] eq "TopMetal2" && [[$block_via getBottomLayer] getName] eq "TopMetal1"}]
}

proc intersect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
set other [dict create VDD VSS VSS VDD]
# pdngen's own pad connections (-connect_to_pads) reach only parts of the bars, 13 um wide
# and up to 50 um long beside where the straps go, and would merge with a strap's stripes
# into TopMetal2 wider than the decks allow (two Slt.c.TM2 markers). The straps replace
# them: every shape of a pad's supply that lies wholly outside the core, between the pad and
# the core, runs from the pad towards the core and is under 100 um long goes, and with it
# the TopVia2 arrays inside it (a first version also took every other via there, and the
# Metal1 rails' via stacks onto the VSS ring in the east were left floating, PSM-0038).
set removed_connections 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} { set supply VDD } elseif {$master eq "sg13g2_IOPadVss"} { set supply VSS } else continue
  set net [dict get $nets $supply]
  set pad [$inst getBBox]
  if {[$pad yMax] <= [$core yMin]} {
    set region [list [$pad xMin] [$pad yMin] [$pad xMax] [$core yMin]]; set vertical 1
  } elseif {[$pad yMin] >= [$core yMax]} {
    set region [list [$pad xMin] [$core yMax] [$pad xMax] [$pad yMax]]; set vertical 1
  } elseif {[$pad xMax] <= [$core xMin]} {
    set region [list [$pad xMin] [$pad yMin] [$core xMin] [$pad yMax]]; set vertical 0
  } else {
    set region [list [$core xMax] [$pad yMin] [$pad xMax] [$pad yMax]]; set vertical 0
  }
  lassign $region gx0 gy0 gx1 gy1
  set gone {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer ne $tm1 && $layer ne $tm2} continue
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {$x0 < $gx0 || $y0 < $gy0 || $x1 > $gx1 || $y1 > $gy1} continue
      set along [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
      set across [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
      if {$along <= $across || $along >= 100 * $dbu} continue
      lappend gone [list $x0 $y0 $x1 $y1]
      odb::dbSBox_destroy $box
      incr removed_connections
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # TopVia2 arrays only: a grid's via stack onto the ring below stays
      if {![strap_is_tv2 $box]} continue
      foreach shape $gone {
        lassign $shape x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "pad straps: $removed_connections of pdngen's pad connections removed"
# pdngen's TopVia2 arrays that stay, which ours keep clear of
set ::pad_arrays_drawn {}
foreach net [dict values $nets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set block_via [$box getBlockVia]
      if {$block_via eq "NULL" || [[$block_via getTopLayer] getName] ne "TopMetal2"} continue
      lappend ::pad_arrays_drawn [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set straps 0
set stripe_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} { set supply VDD } elseif {$master eq "sg13g2_IOPadVss"} { set supply VSS } else continue
  set net [dict get $nets $supply]
  set pad [$inst getBBox]

  # side, and the bar's depth behind the pad's core edge
  if {[$pad yMax] <= [$core yMin]} { set side south } elseif {[$pad yMin] >= [$core yMax]} { set side north } \
  elseif {[$pad xMax] <= [$core xMin]} { set side west } else { set side east }
  set depth [expr {$supply eq "VDD" ? [list [expr {-38 * $dbu}] [expr {-24 * $dbu}]] : [list [expr {-18 * $dbu}] [expr {-4 * $dbu}]]}]
  lassign $depth near far
  switch $side {
    south { set edge [$pad yMax]; set sign 1 }
    north { set edge [$pad yMin]; set sign -1 }
    west  { set edge [$pad xMax]; set sign 1 }
    east  { set edge [$pad xMin]; set sign -1 }
  }
  set bar_low [expr {$edge + $sign * $near}]
  set bar_high [expr {$edge + $sign * $far}]
  if {$bar_low > $bar_high} { lassign [list $bar_high $bar_low] bar_low bar_high }

  # this net's ring segment on the side, the long shape just outside the core
  set vertical [expr {$side in {south north}}]
  set ring_layer [expr {$vertical ? $tm2 : $tm1}]
  # pdngen may leave the ring in pieces and stop one short of a corner pad, so we take the
  # piece that shares most of the pad's extent and, where none does, extend the nearest one
  # along the side, provided the other supply has nothing on that layer in the way.
  set ring ""
  set shared -1e12
  foreach box [layer_boxes $net $ring_layer] {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      if {$x1 - $x0 < 200 * $dbu} continue
      if {!(($side eq "south" && $y1 <= [$core yMin]) || ($side eq "north" && $y0 >= [$core yMax]))} continue
      set common [expr {min($x1, [$pad xMax]) - max($x0, [$pad xMin])}]
    } else {
      if {$y1 - $y0 < 200 * $dbu} continue
      if {!(($side eq "west" && $x1 <= [$core xMin]) || ($side eq "east" && $x0 >= [$core xMax]))} continue
      set common [expr {min($y1, [$pad yMax]) - max($y0, [$pad yMin])}]
    }
    if {$common > $shared} { set ring $box; set shared $common }
  }
  if {$ring eq ""} {
    error "pad straps: no $supply ring on the $side side"
  }
  if {$shared < 60 * $dbu} {
    lassign $ring x0 y0 x1 y1
    if {$vertical} {
      set extension [list [expr {min($x0, [$pad xMin])}] $y0 [expr {max($x1, [$pad xMax])}] $y1]
    } else {
      set extension [list $x0 [expr {min($y0, [$pad yMin])}] $x1 [expr {max($y1, [$pad yMax])}]]
    }
    foreach box [layer_boxes [dict get $nets [dict get $other $supply]] $ring_layer] {
      if {[overlaps $box $extension]} {
        error "pad straps: the $supply ring can't reach [$inst getName], [dict get $other $supply] is in the way"
      }
    }
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $ring_layer {*}$extension RING
    set ring $extension
    puts "pad straps: $supply ring extended to [$inst getName]"
  }

  # strap layer: TopMetal2 where it meets no ring of the other net on that layer
  set layer [expr {$vertical && $supply eq "VSS" ? $tm1 : $tm2}]
  lassign $ring rx0 ry0 rx1 ry1
  # Blocks: the other net's shapes on the layer, and this net's shapes that run alongside
  # the strap (the grid's stripes that end on the ring); the ring itself runs across it.
  if {$vertical} {
    set reach [expr {$side eq "south" ? $ry1 : $ry0}]
  } else {
    set reach [expr {$side eq "west" ? $rx1 : $rx0}]
  }
  set span_low [expr {min($bar_low, $reach)}]
  set span_high [expr {max($bar_high, $reach)}]
  set region [expr {$vertical ? [list [$pad xMin] $span_low [$pad xMax] $span_high] \
                              : [list $span_low [$pad yMin] $span_high [$pad yMax]]}]
  set blocks {}
  foreach box [layer_boxes [dict get $nets [dict get $other $supply]] $layer] {
    if {[overlaps $box $region]} { lappend blocks $box }
  }
  foreach box [layer_boxes $net $layer] {
    if {![overlaps $box $region]} continue
    lassign $box x0 y0 x1 y1
    set along [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
    set across [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    # A grid stripe that ends on the ring overlaps the strap only across the rings, 25 um at
    # most: filling a gap between two stripes over that length leaves no 30 um square, which
    # is what the decks' Slt.c test finds. Longer overlaps block.
    set overlap [expr {$vertical ? min($y1, $span_high) - max($y0, $span_low) : min($x1, $span_high) - max($x0, $span_low)}]
    if {$along > $across && $overlap > 25 * $dbu} { lappend blocks $box }
  }
  if {$vertical} {
    set low [expr {max([$pad xMin] + 5 * $dbu, $rx0)}]
    set high [expr {min([$pad xMax] - 5 * $dbu, $rx1)}]
    set spans [free_spans $low $high $blocks x $margin]
  } else {
    set low [expr {max([$pad yMin] + 5 * $dbu, $ry0)}]
    set high [expr {min([$pad yMax] - 5 * $dbu, $ry1)}]
    set spans [free_spans $low $high $blocks y $margin]
  }
  set stripes {}
  foreach span $spans {
    lassign $span a b
    foreach stripe [stripe_spans $a $b] { lappend stripes $stripe }
  }
  if {[llength $stripes] == 0} {
    error "pad straps: no room for a strap at [$inst getName]"
  }

  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $supply]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set pad_arrays 0
  set drawn 0
  foreach stripe $stripes {
    lassign $stripe a b
    set strap [expr {$vertical ? [list $a $span_low $b $span_high] : [list $span_low $a $span_high $b]}]
    set bar [expr {$vertical ? [list $a $bar_low $b $bar_high] : [list $bar_low $a $bar_high $b]}]
    # arrays to the ring where the stripe changes layer, and to a VSS pad's TopMetal1 bar from
    # TopMetal2; a stripe with no room for either is left out. A VDD strap is on TopMetal2 on
    # every side and lands on the pad's TopMetal2 bar, which the pad's own TopVia2 cuts (a
    # 2 um grid over the whole bar) join to its TopMetal1 bar: an array of ours there would
    # put its cuts beside the pad's, closer than TV2.b's 1.06 um.
    set ring_spots {}
    if {$layer ne $ring_layer} {
      set ring_spots [via_spots [intersect $strap $ring] $via_size]
      if {[llength $ring_spots] == 0} {
        puts "pad straps: [$inst getName] stripe at $strap left out, no room for an array on the ring"
        continue
      }
    }
    set bar_spots {}
    if {$supply eq "VSS"} {
      set bar_spots [via_spots $bar $via_size]
      if {[llength $bar_spots] == 0} {
        puts "pad straps: [$inst getName] stripe at $strap left out, no room for an array on the bar"
        continue
      }
    }
    odb::dbSBox_create $swire $layer {*}$strap STRIPE
    incr pad_arrays [via_draw $swire $via $ring_spots $via_size]
    # block pin over the pad, on TopMetal2
    if {$layer ne $tm2} {
      odb::dbSBox_create $swire $tm2 {*}$bar STRIPE
    }
    incr pad_arrays [via_draw $swire $via $bar_spots $via_size]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 {*}$bar
    $bpin setPlacementStatus FIRM
    incr stripe_count
    incr drawn
  }
  if {$drawn == 0} {
    error "pad straps: no strap drawn at [$inst getName]"
  }
  puts [format "pad straps: %s %s %s, %d stripes on %s, %d TopVia2 arrays" [$inst getName] $supply $side \
    $drawn [$layer getName] $pad_arrays]
  incr straps
}
puts "pad straps: $straps pads, $stripe_count stripes"
if {$straps != 20} {
  error "pad straps: $straps made, 20 core supply pads expected"
}
# no supply shape outside the core is wider than the decks' 30 um without slits
foreach net [dict values $nets] {
  foreach layer [list $tm1 $tm2] {
    foreach box [layer_boxes $net $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]} continue
      if {min($x1 - $x0, $y1 - $y0) > 30 * $dbu} {
        error "pad straps: [$net getName] [$layer getName] shape $box is wider than 30 um"
      }
    }
  }
}

# every shape of both supplies joined to the rest of its grid (PSM-0069 stops the step)
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# I/O supplies
# They have no grid: the pad ring's own bars carry them by abutment. Each I/O supply pad gets
# a block pin on its TopMetal1 bar so that the net is fed from its pads.
set io_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadIOVdd"} { set supply IOVDD; set depth {66 91.5} } \
  elseif {$master eq "sg13g2_IOPadIOVss"} { set supply IOVSS; set depth {7 32.5} } else continue
  set net [$block findNet $supply]
  set pad [$inst getBBox]
  lassign $depth near far
  set near [expr {int($near * $dbu)}]
  set far [expr {int($far * $dbu)}]
  set inset [expr {5 * $dbu}]
  if {[$pad yMax] <= [$core yMin]} {
    set box [list [expr {[$pad xMin] + $inset}] [expr {[$pad yMin] + $near}] [expr {[$pad xMax] - $inset}] [expr {[$pad yMin] + $far}]]
  } elseif {[$pad yMin] >= [$core yMax]} {
    set box [list [expr {[$pad xMin] + $inset}] [expr {[$pad yMax] - $far}] [expr {[$pad xMax] - $inset}] [expr {[$pad yMax] - $near}]]
  } elseif {[$pad xMax] <= [$core xMin]} {
    set box [list [expr {[$pad xMin] + $near}] [expr {[$pad yMin] + $inset}] [expr {[$pad xMin] + $far}] [expr {[$pad yMax] - $inset}]]
  } else {
    set box [list [expr {[$pad xMax] - $far}] [expr {[$pad yMin] + $inset}] [expr {[$pad xMax] - $near}] [expr {[$pad yMax] - $inset}]]
  }
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $supply]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tm1 {*}$box
  $bpin setPlacementStatus FIRM
  incr io_pins
}
puts "I/O supply pins: $io_pins"
if {$io_pins != 12} {
  error "pad straps: $io_pins I/O supply pins, 12 I/O supply pads expected"
}
