# Pad ring supplies
# connect_by_abutment leaves the pad ring on nets of its own (vdd_RING and so on), with the
# supply pads' bond pads, so the core ring would find no VDD or VSS pad to join. Every pin on
# those nets moves to the chip's supply of the same name, and the abutment nets go.
set block [ord::get_db_block]
set joined 0
foreach {suffix supply type} {_vdd_RING VDD POWER _vss_RING VSS GROUND _iovdd_RING IOVDD POWER _iovss_RING IOVSS GROUND} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $supply]
  }
  $net setSpecial
  $net setSigType $type
  foreach ring [$block getNets] {
    if {![string match *.[string range $suffix 1 end] [$ring getName]]} continue
    foreach iterm [$ring getITerms] {
      $iterm disconnect
      $iterm connect $net
      incr joined
    }
    odb::dbNet_destroy $ring
  }
}
foreach ring [$block getNets] {
  if {[string match *_RING [$ring getName]]} {
    error "abutment net [$ring getName] is left"
  }
}
puts "pad ring pins joined to the supplies: $joined"

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rings on TopMetal1 and TopMetal2 take the core supply pads; straps on both layers cross the
# core, and the rails reach TopMetal1 directly. Metal5 runs horizontal like the Metal1 rails,
# so it finds no crossing with them: its stripes sit mid-row, as in the slice, clear of the
# rails' via stacks, and join the TopMetal1 straps at every crossing.
# Rows that no strap of a supply crosses form a channel, which pdngen repairs with the next
# layer up, and with Metal5 in the grid that is a horizontal one, so the repair fails
# (PDN-0179). The only such rows lie in the gap between the slices, 60 um wide, and the
# TopMetal1 offset puts a VDD strap at x = 1,325 um and a VSS strap at 1,363 um across them.
# TopMetal2 lines wider than 5 um that run side by side for more than 50 um want 5 um between
# them (TM2.bR), so the two TopMetal2 rings (south and north) stand 5 um apart, and the rings
# start 5 um from the core, which keeps their outer edge 30 um outside it as before: the
# TopMetal1 stripes end on it, 2.4 um clear of the north pads' TopMetal1 (TM1.b). TopMetal1 has
# no such rule, and its rings (west and east) stay 4 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {4.0 5.0} \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 1.89 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 67.4 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAMs' supply pins run upright on Metal4: Metal5 stripes cross them and reach TopMetal1.
define_pdn_grid -name srams -macro -voltage_domains CORE -halo {2 2 2 2} \
  -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Slice grids
# A slice brings its own grid with TopMetal1 pins; the top's TopMetal2 straps land on them.
define_pdn_grid -name slices -macro -voltage_domains CORE -cells search_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
