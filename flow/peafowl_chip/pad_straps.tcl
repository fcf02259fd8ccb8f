# Core ring to the supply pads
# The kit's pads carry their core supply bars 2 to 40 um inside their core edge (VSS on
# TopMetal1 next to the edge, VDD on TopMetal1 behind it and, in a VDD pad, on TopMetal2),
# and pdngen's -connect_to_pads reached only a few of them. Every core VDD and VSS pad gets
# a strap of its own from its bar to its ring, with TopVia2 arrays where the strap changes
# layer, and a block pin on the strap's end over the pad, so the grid is fed from the pads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# the widest free interval of [low, high] along one axis, clear of the blocking boxes
proc free_span {low high blocks axis margin} {
  set cuts {}
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} { lappend cuts [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] } \
    else { lappend cuts [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]] }
  }
  set best {0 0}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c1 <= $start} continue
    if {$c0 >= $high} break
    if {$c0 - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $c0] }
    set start [expr {max($start, $c1)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $high] }
  return $best
}

# TopVia2 arrays inside a rectangle
proc via_fill {swire via box size} {
  lassign $box x0 y0 x1 y1
  set count 0
  set pitch [expr {$size + $size / 5}]
  for {set x [expr {$x0 + $size / 2}]} {$x + $size / 2 <= $x1} {incr x $pitch} {
    for {set y [expr {$y0 + $size / 2}]} {$y + $size / 2 <= $y1} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  if {$count == 0} {
    error "pad straps: no room for a via in $box"
  }
}

proc intersect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
set other [dict create VDD VSS VSS VDD]
set straps 0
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
  if {$vertical} {
    set reach [expr {$side eq "south" ? $ry1 : $ry0}]
    set span_low [expr {min($bar_low, $reach)}]
    set span_high [expr {max($bar_high, $reach)}]
    set blocks {}
    foreach box [layer_boxes [dict get $nets [dict get $other $supply]] $layer] {
      if {[overlaps $box [list [$pad xMin] $span_low [$pad xMax] $span_high]]} { lappend blocks $box }
    }
    lassign [free_span [expr {max([$pad xMin] + 5 * $dbu, $rx0)}] [expr {min([$pad xMax] - 5 * $dbu, $rx1)}] $blocks x $margin] a b
    set strap [list $a $span_low $b $span_high]
  } else {
    set reach [expr {$side eq "west" ? $rx1 : $rx0}]
    set span_low [expr {min($bar_low, $reach)}]
    set span_high [expr {max($bar_high, $reach)}]
    set blocks {}
    foreach box [layer_boxes [dict get $nets [dict get $other $supply]] $layer] {
      if {[overlaps $box [list $span_low [$pad yMin] $span_high [$pad yMax]]]} { lappend blocks $box }
    }
    lassign [free_span [expr {max([$pad yMin] + 5 * $dbu, $ry0)}] [expr {min([$pad yMax] - 5 * $dbu, $ry1)}] $blocks y $margin] a b
    set strap [list $span_low $a $span_high $b]
  }
  if {$b - $a < $via_size + 2 * $dbu} {
    error "pad straps: only [expr {($b - $a) / double($dbu)}] um free at [$inst getName]"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  if {$layer ne $ring_layer} {
    via_fill $swire $via [intersect $strap $ring] $via_size
  }
  set bar [expr {$vertical ? [list [lindex $strap 0] $bar_low [lindex $strap 2] $bar_high] : [list $bar_low [lindex $strap 1] $bar_high [lindex $strap 3]]}]
  if {$layer eq $tm2 && !($supply eq "VDD" && $vertical)} {
    via_fill $swire $via $bar $via_size
  }

  # block pin over the pad, on TopMetal2
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $supply]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  if {$layer eq $tm2} {
    odb::dbBox_create $bpin $tm2 {*}$bar
  } else {
    odb::dbSBox_create $swire $tm2 {*}$bar STRIPE
    via_fill $swire $via $bar $via_size
    odb::dbBox_create $bpin $tm2 {*}$bar
  }
  $bpin setPlacementStatus FIRM
  incr straps
}
puts "pad straps: $straps"
if {$straps != 20} {
  error "pad straps: $straps made, 20 core supply pads expected"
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
