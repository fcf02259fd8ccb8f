# Clock trunk and quadrant taps
# The core_clk pad sits at the north-east corner. A placed trunk runs south down the east
# strip, with one branch west along the north channel and one along the south channel, and
# ends in four quadrant taps. CTS then builds only the leaves under the taps (CTS_ARGS
# names the tap nets), and post_cts_clock.tcl balances the taps.
#
# The SRAM and slice clock pins come off the tree here. The tree builder would put them on
# a macro tree of their own, 2 ns ahead of the registers, and post_cts_clock.tcl hangs the
# SRAMs back on the register tree at the arrival they need. The slices must lead the
# registers by their own insertion, so they get a line of their own with wide spacing, and
# its arrival sets the registers' target. The line ends in one buffer midway between the
# two slice clock pins, which feeds a buffer beside each pin over equal wires, so that both
# slices see one clock edge and one timing view serves both. Every buffer on the line delays
# every register by as much (0.1 ns at slow), so it has none but these.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_root [[$block findInst u_pad_49_core_clk.u_pad] findITerm p2c]
set root_net [$clock_root getNet]

# macro clock pins off the tree
set count 0
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr count
  }
}
puts "clock pins taken off the tree: $count"

# trunk buffers: name, x, y (um), driver
set trunk {
  clk_t0  2300 2310 root
  clk_t1  2300 1950 clk_t0
  clk_ne  2160 1912 clk_t1
  clk_n1  1900 1916 clk_t1
  clk_n2  1500 1916 clk_n1
  clk_n3  1100 1916 clk_n2
  clk_nw   746 1891 clk_n3
  clk_t2  2325 1600 clk_t1
  clk_t3  2325 1250 clk_t2
  clk_t4  2300 1000 clk_t3
  clk_se  1910  916 clk_t4
  clk_s1  1900 1040 clk_t4
  clk_s2  1500 1040 clk_s1
  clk_sw  1070  905 clk_s2
  clk_k1  2325 1650 clk_t0
  clk_k2  2300 1030 clk_k1
  clk_k3  1700 1030 clk_k2
}
set master [[ord::get_db] findMaster sg13g2_buf_16]
set site_width [expr {0.48 * $dbu}]
set row_height [expr {3.78 * $dbu}]
set core [$block getCoreArea]
foreach {name x y driver} $trunk {
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {int(round($x * $dbu / $site_width) * $site_width)}]
  set y [expr {int([$core yMin] + round(($y * $dbu - [$core yMin]) / $row_height) * $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect [expr {$driver eq "root" ? $root_net : [$block findNet ${driver}_clk]}]
}

# slice pair
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/clock_beside.tcl
set slice_pins [lmap name {u_core.u_slice0 u_core.u_slice1} { [$block findInst $name] findITerm clk }]
set places [lmap pin $slice_pins { clock_beside $pin }]
lassign [lindex $places 0] x0 y0
lassign [lindex $places 1] x1 y1
if {$y0 != $y1} { error "the slice clock pins are not level: $y0 and $y1" }
set feed [odb::dbInst_create $block $master clk_slices]
$feed setLocation [expr {(($x0 + $x1) / 2 / int($site_width)) * int($site_width)}] $y0
$feed setPlacementStatus PLACED
set feed_net [odb::dbNet_create $block clk_slices_clk]
$feed_net setSigType CLOCK
[$feed findITerm X] connect $feed_net
[$feed findITerm A] connect [$block findNet clk_k3_clk]

# Each branch has a buffer halfway, which the ECO may resize to even out the two routed
# branches; the buffers beside the pins keep their size, so the slices keep the edge that
# their views are written at.
foreach pin $slice_pins index {0 1} place $places {
  set branch [odb::dbInst_create $block $master clk_half$index]
  set x [expr {([lindex [$feed getLocation] 0] + [lindex $place 0]) / 2}]
  $branch setLocation [expr {($x / int($site_width)) * int($site_width)}] $y0
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clk_half${index}_clk]
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  [$branch findITerm A] connect $feed_net
  clock_pin_buffer clk_slice$index sg13g2_buf_16 $pin $branch_net
}

# registers and clock muxes to the nearest quadrant tap
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set counts {}
foreach iterm [$root_net getITerms] {
  if {$iterm eq $clock_root || [[$iterm getInst] getName] eq "clk_t0"} continue
  set box [[$iterm getInst] getBBox]
  set tap [expr {[$box yMin] < $center_y ? "s" : "n"}][expr {[$box xMin] < $center_x ? "w" : "e"}]
  $iterm disconnect
  $iterm connect [$block findNet clk_${tap}_clk]
  dict incr counts $tap
}
puts "quadrant taps: $counts"
global_connect
