# Pad strap cleanup on the routed top, sourced by eco_timing.tcl
# The straps from the supply pads to the core ring (pad_straps.tcl) take the widest free gap,
# up to 70 um, and their TopVia2 arrays are laid on a grid of their own. The kit's decks then
# found TopMetal1 and TopMetal2 wider than 30 um without a slit (Slt.c.TM1, Slt.c.TM2, 19
# places) and TopVia2 cuts of two arrays on top of each other or too close (TV2.a, TV2.b).
# Here every supply shape outside the core that is over 30 um wide is split along its length
# into an odd number of stripes of at most 28 um with 3 um between them, a TopVia2 array that
# no longer lies inside one TopMetal1 and one TopMetal2 shape is removed, and of two arrays
# closer than the cut space the later one goes. A stripe left with no array is listed: it
# joins its ring and its pad on its own layer.

set strap_block [ord::get_db_block]
set strap_dbu [$strap_block getDbUnitsPerMicron]
set strap_core [$strap_block getCoreArea]
set strap_tm1 [[ord::get_db_tech] findLayer TopMetal1]
set strap_tm2 [[ord::get_db_tech] findLayer TopMetal2]
set strap_max [expr {30 * $strap_dbu}]
set strap_stripe [expr {28 * $strap_dbu}]
set strap_gap [expr {3 * $strap_dbu}]
# TV2.b: 1.06 um between cuts; the arrays' cuts sit 0.5 um inside their outline
set strap_via_space [expr {int(0.1 * $strap_dbu)}]

proc strap_outside_core {box core} {
  return [expr {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
                [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]}]
}

proc strap_is_tv2 {box} {
  if {![$box isVia]} { return 0 }
  set via [$box getBlockVia]
  if {$via eq "NULL"} { return 0 }
  return [expr {[[$via getTopLayer] getName] eq "TopMetal2" && [[$via getBottomLayer] getName] eq "TopMetal1"}]
}

set split 0
set removed 0
set added 0
foreach net_name {VDD VSS} {
  set net [$strap_block findNet $net_name]
  # split the wide shapes
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer ne $strap_tm1 && $layer ne $strap_tm2} continue
      if {![strap_outside_core $box $strap_core]} continue
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set w [expr {$x1 - $x0}]
      set h [expr {$y1 - $y0}]
      if {min($w, $h) <= $strap_max} continue
      set across [expr {$w >= $h ? $h : $w}]
      # An odd count keeps the shape's centre, where a block pin has its label, on metal.
      set count [expr {int(ceil(double($across + $strap_gap) / ($strap_stripe + $strap_gap)))}]
      if {$count % 2 == 0} { incr count }
      set width [expr {($across - ($count - 1) * $strap_gap) / $count}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      for {set k 0} {$k < $count} {incr k} {
        set a [expr {$k * ($width + $strap_gap)}]
        set b [expr {$k == $count - 1 ? $across : $a + $width}]
        if {$w >= $h} {
          odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $a}] $x1 [expr {$y0 + $b}] $type
        } else {
          odb::dbSBox_create $swire $layer [expr {$x0 + $a}] $y0 [expr {$x0 + $b}] $y1 $type
        }
      }
      puts [format "eco_straps: %s %s %.2f x %.2f um at (%.2f, %.2f) split into %d" $net_name [$layer getName] \
        [expr {$w / double($strap_dbu)}] [expr {$h / double($strap_dbu)}] \
        [expr {$x0 / double($strap_dbu)}] [expr {$y0 / double($strap_dbu)}] $count]
      incr split
    }
  }

  # metal shapes of the net on both layers
  set metal [dict create $strap_tm1 {} $strap_tm2 {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[dict exists $metal $layer]} {
        dict lappend metal $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  proc strap_inside {box shapes} {
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
  }

  # TopVia2 arrays: enclosed on both layers, and clear of the arrays kept before them
  set kept {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![strap_is_tv2 $box]} continue
      # the grid's own arrays in the core, some on the slices' pins, stay as they are
      if {![strap_outside_core $box $strap_core]} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set reason ""
      if {![strap_inside $box [dict get $metal $strap_tm1]] || ![strap_inside $box [dict get $metal $strap_tm2]]} {
        set reason "not enclosed"
      } else {
        foreach other $kept {
          lassign $other x0 y0 x1 y1
          if {[$box xMin] < $x1 + $strap_via_space && $x0 < [$box xMax] + $strap_via_space &&
              [$box yMin] < $y1 + $strap_via_space && $y0 < [$box yMax] + $strap_via_space} {
            set reason "too close to another array"
            break
          }
        }
      }
      if {$reason ne ""} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# arrays left on each shape outside the core
foreach net_name {VDD VSS} {
  set net [$strap_block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[strap_is_tv2 $box]} { lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![strap_outside_core $box $strap_core]} continue
      set layer [$box getTechLayer]
      if {$layer ne $strap_tm1 && $layer ne $strap_tm2} continue
      set on 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { incr on }
      }
      if {$on == 0} {
        puts [format "eco_straps: %s %s shape at (%.2f, %.2f) to (%.2f, %.2f) has no TopVia2 array" $net_name \
          [$layer getName] [expr {[$box xMin] / double($strap_dbu)}] [expr {[$box yMin] / double($strap_dbu)}] \
          [expr {[$box xMax] / double($strap_dbu)}] [expr {[$box yMax] / double($strap_dbu)}]]
      }
    }
  }
}
puts "eco_straps: $split shapes split, $removed TopVia2 arrays removed"
