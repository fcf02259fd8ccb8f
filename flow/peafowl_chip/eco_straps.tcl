# Pad strap cleanup on the routed top, sourced by eco_timing.tcl
# The straps from the supply pads to the core ring (pad_straps.tcl) take the widest free gap,
# up to 70 um, and their TopVia2 arrays are laid on a grid of their own. The kit's decks then
# found TopMetal1 and TopMetal2 wider than 30 um without a slit (Slt.c.TM1, Slt.c.TM2, 19
# places) and TopVia2 cuts of two arrays on top of each other or too close (TV2.a, TV2.b).
# Here every supply shape outside the core that is over 30 um wide is split along its length
# into stripes of at most 28 um with 3 um between them, a TopVia2 array across a split is
# removed, and of two arrays closer than the cut space the later one goes. A stripe that
# nothing joins any more is removed, and a block pin on a split shape moves onto its largest
# stripe.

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
set dropped 0
set moved_pins 0
# per net: the split shapes' outlines and their stripes
set strap_splits {}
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
      set count [expr {int(ceil(double($across + $strap_gap) / ($strap_stripe + $strap_gap)))}]
      set width [expr {($across - ($count - 1) * $strap_gap) / $count}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      set stripes {}
      for {set k 0} {$k < $count} {incr k} {
        set a [expr {$k * ($width + $strap_gap)}]
        set b [expr {$k == $count - 1 ? $across : $a + $width}]
        if {$w >= $h} {
          lappend stripes [odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $a}] $x1 [expr {$y0 + $b}] $type]
        } else {
          lappend stripes [odb::dbSBox_create $swire $layer [expr {$x0 + $a}] $y0 [expr {$x0 + $b}] $y1 $type]
        }
      }
      dict lappend strap_splits $net_name [list $layer [list $x0 $y0 $x1 $y1] $stripes]
      puts [format "eco_straps: %s %s %.2f x %.2f um at (%.2f, %.2f) split into %d" $net_name [$layer getName] \
        [expr {$w / double($strap_dbu)}] [expr {$h / double($strap_dbu)}] \
        [expr {$x0 / double($strap_dbu)}] [expr {$y0 / double($strap_dbu)}] $count]
      incr split
    }
  }

  # TopVia2 arrays: inside a stripe where they meet a split shape, and clear of the arrays
  # kept before them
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
      # An array on a split shape stays only inside one of its stripes. Arrays elsewhere may
      # join a pad's own bar, which the database doesn't hold, and stay.
      set vx0 [$box xMin]; set vy0 [$box yMin]; set vx1 [$box xMax]; set vy1 [$box yMax]
      if {[dict exists $strap_splits $net_name]} {
        foreach split_entry [dict get $strap_splits $net_name] {
          lassign [lindex $split_entry 1] ox0 oy0 ox1 oy1
          if {!($vx0 < $ox1 && $ox0 < $vx1 && $vy0 < $oy1 && $oy0 < $vy1)} continue
          set inside 0
          foreach stripe [lindex $split_entry 2] {
            if {$vx0 >= [$stripe xMin] && $vy0 >= [$stripe yMin] && $vx1 <= [$stripe xMax] && $vy1 <= [$stripe yMax]} {
              set inside 1
            }
          }
          if {!$inside} { set reason "across a split" }
        }
      }
      if {$reason eq ""} {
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
# Stripes that no array and no other shape of the net reaches are left floating in the
# database (the pad cell's own bar under them is not part of it), so they go. A block pin
# that lay on a split shape moves onto its largest stripe that stays.
proc strap_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc strap_rect {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
dict for {net_name splits} $strap_splits {
  set net [$strap_block findNet $net_name]
  set others {}
  set vias {}
  set stripe_ids {}
  foreach split_entry $splits {
    foreach stripe [lindex $split_entry 2] { dict set stripe_ids [$stripe getId] 1 }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[strap_is_tv2 $box]} {
        lappend vias [strap_rect $box]
      } elseif {![$box isVia] && ![dict exists $stripe_ids [$box getId]]} {
        lappend others [list [$box getTechLayer] [strap_rect $box]]
      }
    }
  }
  foreach split_entry $splits {
    lassign $split_entry layer outline stripes
    set kept_stripes {}
    foreach stripe $stripes {
      set rect [strap_rect $stripe]
      set joined 0
      foreach via $vias {
        if {[strap_touch $via $rect]} { set joined 1; break }
      }
      if {!$joined} {
        foreach other $others {
          if {[lindex $other 0] eq $layer && [strap_touch [lindex $other 1] $rect]} { set joined 1; break }
        }
      }
      if {$joined} {
        lappend kept_stripes $rect
      } else {
        odb::dbSBox_destroy $stripe
        incr dropped
      }
    }
    if {[llength $kept_stripes] == 0} {
      error "eco_straps: every stripe of the $net_name shape at $outline is floating"
    }
    # block pins on the split shape
    set bterm [$strap_block findBTerm $net_name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} continue
      set pin_box [lindex $boxes 0]
      if {[$pin_box getTechLayer] ne $layer || ![strap_touch [strap_rect $pin_box] $outline]} continue
      set pin_rect [strap_rect $pin_box]
      lassign $outline ox0 oy0 ox1 oy1
      lassign $pin_rect px0 py0 px1 py1
      if {$px0 < $ox0 || $py0 < $oy0 || $px1 > $ox1 || $py1 > $oy1} continue
      set best ""
      set best_area 0
      foreach rect $kept_stripes {
        lassign $rect x0 y0 x1 y1
        set area [expr {($x1 - $x0) * double($y1 - $y0)}]
        if {$area > $best_area} { set best $rect; set best_area $area }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new_pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $new_pin $layer {*}$best
      $new_pin setPlacementStatus $status
      incr moved_pins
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
puts "eco_straps: $split shapes split, $removed TopVia2 arrays removed, $dropped floating stripes removed, $moved_pins block pins moved"
