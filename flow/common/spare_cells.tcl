# Spare-cell clusters
# One cluster stands at the free point nearest the centre of every square of SPARE_PITCH um
# over the core that holds room for cells. Where that gives fewer than SPARE_CLUSTERS, the
# pitch shrinks by 5% until it does not. The pitch and the count are derived in the
# specification, Floorplan. Every input is tied low through tie cells of at most eight loads
# (the Liberty fanout limit) and every output stays open. The flops keep no dont_touch,
# since a dont_touch flop stops the tree builder (ODB-0370); the other cells and the ties
# get it, so that repair leaves them alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {[info exists ::env(MACRO_KEEPOUT)] ? $::env(MACRO_KEEPOUT) : 0}]

# cluster mix
set spare_mix {
  sdff sg13g2_sdfrbpq_1 2
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
  andor sg13g2_a21o_1 1
  buf sg13g2_buf_2 1
}
foreach {kind master count} $spare_mix {
  if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spare_cells: no master $master" }
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

# room for cells: the core less macros with their keep-out and hard placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {int($keepout * $dbu)}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
# Soft blockages keep the placer's logic out of a channel, not a cluster: the gap between
# the slices would otherwise be 350 um from the nearest one.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A cluster needs about 16 um of free room: stacked in rows, it fits the 20 um channel below
# the symbol store and the 26 um strips between the slices and the core's edge.
set clearance [expr {int(8 * $dbu)}]
proc spare_free {x y} {
  upvar core core obstacles obstacles clearance clearance
  if {$x - $clearance < [$core xMin] || $x + $clearance > [$core xMax] ||
      $y - $clearance < [$core yMin] || $y + $clearance > [$core yMax]} { return 0 }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x + $clearance > $x0 && $x - $clearance < $x1 && $y + $clearance > $y0 && $y - $clearance < $y1} { return 0 }
  }
  return 1
}

# sites
set step [expr {int(5 * $dbu)}]
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
while 1 {
  set sites {}
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
  set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {int([$core xMin] + $column * $pitch)}]
      set y0 [expr {int([$core yMin] + $row * $pitch)}]
      set x1 [expr {int(min($x0 + $pitch, [$core xMax]))}]
      set y1 [expr {int(min($y0 + $pitch, [$core yMax]))}]
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set best ""
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
          if {![spare_free $x $y]} continue
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
      }
      if {$best ne ""} { lappend sites [lrange $best 1 2] }
    }
  }
  if {[llength $sites] >= $::env(SPARE_CLUSTERS)} break
  set pitch [expr {$pitch * 0.95}]
}
puts [format "spare_cells: %d clusters at a pitch of %.1f um" [llength $sites] [expr {$pitch / $dbu}]]

# clusters
set row_height [expr {int(3.78 * $dbu)}]
set site_width [expr {int(0.48 * $dbu)}]
set index 0
set untouched {}
foreach site $sites {
  lassign $site x y
  set x [expr {($x / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  # flops on the first row, gates on the second, ties on the third
  set inputs {}
  set offsets {0 0}
  foreach {kind master count} $spare_mix {
    set row [expr {$kind eq "sdff" ? 0 : 1}]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare${index}_${kind}$k]
      $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
      if {$kind ne "sdff"} { lappend untouched $inst }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }
  for {set start 0; set tie 0} {$start < [llength $inputs]} {incr start 8; incr tie} {
    set inst [odb::dbInst_create $block $tie_master spare${index}_tie$tie]
    $inst setLocation [expr {$x + $tie * [$tie_master getWidth]}] [expr {$y + 2 * $row_height}]
    $inst setPlacementStatus PLACED
    lappend untouched $inst
    set net [odb::dbNet_create $block spare${index}_tie${tie}_lo]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + 7}]] { $iterm connect $net }
    lappend untouched $net
  }
  incr index
}
global_connect
foreach object $untouched { $object setDoNotTouch 1 }
