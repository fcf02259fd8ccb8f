# Macro floorplan
# Every macro is found by its master and taken in name order. The south row holds u_frag0,
# u_frag1 and u_map2 from the south-west corner, mirrored (MX) so their pins face up. u_sym
# sits at the west end of the channel above that row, pins up as well. u_map0 and u_map1 hold
# the north row in R0, pins down. The two slices stand side by side in the middle, with their
# own pins on their south edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set gap 40.0
set channel 100.0

proc macros_of {block master count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  if {[llength $found] != $count} {
    error "expected $count $master, found [llength $found]"
  }
  return [lmap item [lsort -index 0 $found] { lindex $item 1 }]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc put {inst x y orient} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

lassign [macros_of $block RM_IHPSG13_1P_1024x32_c2_bm_bist 2] frag0 frag1
lassign [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist 3] map0 map1 map2
lassign [macros_of $block RM_IHPSG13_1P_512x32_c2_bm_bist 1] sym
lassign [macros_of $block search_slice 2] slice0 slice1

# south row, pins up
set x $core_left
foreach inst [list $frag0 $frag1 $map2] {
  put $inst $x $core_bottom MX
  set x [expr {$x + [lindex [size_of $inst] 0] + $gap}]
}
set south_top [expr {$core_bottom + [lindex [size_of $frag0] 1]}]

# symbol store above the row's west end, pins up
set sym_bottom [expr {$south_top + $channel}]
put $sym $core_left $sym_bottom MX
set sym_top [expr {$sym_bottom + [lindex [size_of $sym] 1]}]

# north row, pins down
set north_bottom [expr {$core_top - [lindex [size_of $map0] 1]}]
set x $core_left
foreach inst [list $map0 $map1] {
  put $inst $x $north_bottom R0
  set x [expr {$x + [lindex [size_of $inst] 0] + $gap}]
}

# slices side by side, clear of the symbol store's pins
# The gap between them carries u_map2's words across the slice row, and the north channel
# holds the map's bank pipelines beside u_map0 and u_map1, so the slices sit one channel
# above the symbol store and the rest goes to the north channel (see the specification,
# Floorplan). The gap leaves 60 um of rows between the keep-outs, wide enough for one
# TopMetal1 strap of each supply to cross them (pdn.tcl).
lassign [size_of $slice0] slice_width slice_height
set slice_gap 140.0
set slice_left [expr {($core_left + $core_right - 2 * $slice_width - $slice_gap) / 2}]
set slice_bottom [expr {$sym_top + $channel}]
if {$slice_bottom + $slice_height > $north_bottom - $channel} {
  error "the slices don't fit between the symbol store and the north row"
}
put $slice0 $slice_left $slice_bottom R0
put $slice1 [expr {$slice_left + $slice_width + $slice_gap}] $slice_bottom R0

# soft blockages between neighbouring SRAMs
# The placer would otherwise fill the 40 um gaps inside a row with logic, and global routing
# then overflows at their mouths. The channels between rows stay open, since they hold the
# logic at the SRAMs' pins, and so does the gap between the slices.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach one $macros {
  foreach two $macros {
    if {[$one getName] >= [$two getName]} continue
    if {[[$one getMaster] getName] eq "search_slice" || [[$two getMaster] getName] eq "search_slice"} continue
    set a [$one getBBox]
    set b [$two getBBox]
    set left [expr {max([$a xMin], [$b xMin])}]
    set right [expr {min([$a xMax], [$b xMax])}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    set limit [expr {int(2 * $channel * $dbu)}]
    if {$high > $low && $left >= $right && $left - $right <= $limit} {
      set blockage [odb::dbBlockage_create $block $right $low $left $high]
    } else {
      continue
    }
    $blockage setSoft
    puts "soft blockage between [$one getName] and [$two getName]"
  }
}

# soft blockage between the slices
# The gap's vertical tracks carry u_map2's words across the slice row, so logic that the
# placer put there could be reached only around a slice: a clock leaf net of 400 um between
# its pins was routed 3.3 mm through the north end, 0.46 ns late. The placer keeps out of
# the gap; repair buffers on the words may still stand in it.
set a [$slice0 getBBox]
set b [$slice1 getBBox]
set blockage [odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
$blockage setSoft
puts "soft blockage between [$slice0 getName] and [$slice1 getName]"
