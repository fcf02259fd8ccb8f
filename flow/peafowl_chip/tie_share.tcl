# Shared ties at the macros
# The floorplan gives every tied input its own tie cell, and most of them hold the SRAMs'
# test and unused inputs, about 900 cells of 7.3 um2 each. Neighbouring pins of one macro
# share one tie cell here, at most eight to a cell (the Liberty fanout limit, as in the spare
# clusters), placed at their centre.
set block [ord::get_db_block]
set tie_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock]} continue
  set box [$load getBBox]
  dict lappend tie_groups [list [[$load getInst] getName] $master] [list [$box xCenter] [$box yCenter] $inst $load]
}

set tie_removed 0
set tie_kept 0
dict for {key members} $tie_groups {
  set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
  set port [expr {[lindex $key 1] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
  for {set start 0} {$start < [llength $members]} {incr start 8} {
    set group [lrange $members $start [expr {$start + 7}]]
    set keeper [lindex $group 0 2]
    set keeper_net [[$keeper findITerm $port] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member - - inst load
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $keeper} continue
      set old_net [$load getNet]
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr tie_removed
    }
    # the mean of the group's tie cells, which placement kept out of the macro's halo
    $keeper setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr tie_kept
  }
}
puts "macro ties: $tie_kept kept for their pins, $tie_removed removed"
