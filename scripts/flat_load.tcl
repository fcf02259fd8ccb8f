# Flat chip in one sta session: both levels' netlists, the slices by instance path
# Reads env(FLAT_VIEWS) (written by scripts/flat_run.sh), env(FLAT_CORNER) and env(FLAT_MODE).
# env(FLAT_CONSTRAINTS) may name another folder of peafowl_chip_MODE.sdc files.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(FLAT_VIEWS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# libraries
# The SRAMs have no -40 C view, so their fast corner is the kit's -55 C one.
set views_of {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
  typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
}
set view [dict get $views_of $corner]
read_liberty $platform/sg13g2_stdcell_[dict get $view stdcell].lib
read_liberty $io/sg13g2_io_[dict get $view io].lib
foreach macro {1P_1024x32 1P_1024x64 1P_512x32 2P_256x32} {
  read_liberty $sram/RM_IHPSG13_${macro}_c2_bm_bist_[dict get $view sram].lib
}

# netlists
# The slice is linked from its own netlist, never from its Liberty abstract.
foreach file {search_slice.v peafowl_chip.v} {
  if {![file exists $views/$file]} { error "no netlist $views/$file" }
  read_verilog $views/$file
}
link_design peafowl_chip
set slices [lsort [lmap cell [get_cells -filter "ref_name == search_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 2} { error "expected two search_slice instances at the top, found [llength $slices]" }

# analysis
# As at sign-off: on-chip variation, recovery and removal, and clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# constraints before parasitics
# A load set after the SPEF is timed without it until the SPEF is read again, so the SDC
# with its board loads comes first.
set constraints [file normalize [file dirname [info script]]/../constraints]
if {[info exists ::env(FLAT_CONSTRAINTS)]} { set constraints [file normalize $::env(FLAT_CONSTRAINTS)] }
set sdc $constraints/peafowl_chip_$mode.sdc
if {![file exists $sdc]} { error "no constraints $sdc" }
read_sdc $sdc
if {$::env(FLAT_PROPAGATED)} {
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} { set_propagated_clock $clock }
  }
}

# parasitics
read_spef $views/peafowl_chip_$corner.spef
foreach slice $slices {
  read_spef -path $slice $views/search_slice_$corner.spef
}
set parasitics {}
foreach level {peafowl_chip search_slice} {
  set handle [open $views/$level.parasitics]
  foreach line [split [read -nonewline $handle] \n] {
    if {[regsub "^($corner|all): " $line "$level " line]} { lappend parasitics $line }
  }
  close $handle
}
if {[llength $parasitics] != 2} { error "no $corner parasitics noted in $views" }
