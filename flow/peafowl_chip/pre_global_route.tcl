source $::env(PEAFOWL_ROOT)/flow/common/pre_global_route.tcl

# Wire estimates for the repair
# The platform's layer values put about 1.55 times the extracted capacitance on the slice's
# routed nets, so repair at global routing would see slow, soft edges that the routed layout
# doesn't have, and the SRAMs' input hold grows as those edges sharpen. The top uses the same
# layers, so we take the slice's scale (0.64) here too, with sign-off's spread of 12% at the
# slow and fast corners.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {![regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} continue
  set_layer_rc -corner slow -layer $layer -resistance $r -capacitance [expr {$c * 0.64 * 1.12}]
  set_layer_rc -corner fast -layer $layer -resistance $r -capacitance [expr {$c * 0.64 * 0.88}]
}
close $rc_file
set ::env(HOLD_SLACK_MARGIN) 0.1

# Antenna diodes at the slices' edges
# The slice's abstract has no antenna values, so check_antennas sees neither the gates behind
# its inputs nor the drivers behind its outputs, and such nets can break the rule in the GDS
# while the check passes. Each slice input gets an sg13g2_antennanp beside its pin, and so does
# each gate that a slice output drives (pads aside). Detailed placement then moves them into
# the rows.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "search_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      set box [$iterm getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin] slice_diode_$count
      incr count
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] ne "CORE"} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y slice_diode_$count
        incr count
      }
    }
  }
}
puts "antenna diodes at the slices: $count"
global_connect
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# Metal2 capacity
# No vertical layer crosses a slice, so every net from south to north takes one of three
# channels: west of slice 0, between the slices, or east of slice 1. There the Metal2 reserve
# for pin access (0.65, set for the whole die at the floorplan) leaves about 5 of a gcell's
# 19 vertical tracks. In run q the east channel reached 20 of 19 tracks at the slices' north
# edge, and one net detoured through the pad ring, which stopped global routing at 43
# overflows. Global routing of the top keeps 0.5 of Metal2. Placement still reads 0.65.
set_global_routing_layer_adjustment Metal2 0.5
