# Place beside a macro pin
# A clock buffer for a macro pin stands just outside the macro's keep-out, straight out from
# the edge nearest the pin, so that the buffer's output wire is about MACRO_KEEPOUT long.
proc clock_beside {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {int(($::env(MACRO_KEEPOUT) + 4) * $dbu)}]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  set site [expr {int(0.48 * $dbu)}]
  set row [expr {int(3.78 * $dbu)}]
  set core [$block getCoreArea]
  set x [expr {($x / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  # below a south edge the cell's own height goes below the row as well
  if {$y < [$box yMin]} { set y [expr {$y - $row}] }
  return [list $x $y]
}

proc clock_pin_buffer {name master iterm input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[clock_beside $iterm]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $input
  return $inst
}
