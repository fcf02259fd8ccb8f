# Setup and hold slack that the SDC's derate takes from each slice input, at one corner
foreach name {VIEW_DB VIEW_SDC VIEW_CORNER VIEW_TABLE FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "view_derate.tcl: $name is not set" }
}
set corner $::env(VIEW_CORNER)

# libraries
# The SRAM has no -40 C view, so its fast corner is the kit's -55 C one.
set views_of {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}
}
if {![dict exists $views_of $corner]} { error "view_derate.tcl: unknown corner '$corner'" }
set view [dict get $views_of $corner]
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $view stdcell].lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $view sram].lib]
set spef ""
if {[info exists ::env(VIEW_SPEF)]} { set spef $::env(VIEW_SPEF) }
foreach file [concat $libs $::env(VIEW_DB) $::env(VIEW_SDC) $spef] {
  if {![file isfile $file]} { error "view_derate.tcl: no file $file" }
}
foreach lib $libs { read_liberty $lib }

# design and constraints
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
if {[llength [all_clocks]] != 1} { error "view_derate.tcl: expected one clock, found [llength [all_clocks]]" }

# parasitics
# A stage before routing has no SPEF, so it is timed from placement as its view is.
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "view_derate.tcl: no SPEF, parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# clocks and checks as for the view
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set sta_recovery_removal_checks_enabled 1

# inputs at the clock edge
# The SDC gives each input's delay from the clock arrival at a register inside the slice, and
# that launch path would take the derate as well (0.06 ns more at slow). Every input is set at
# the ideal clock edge instead, as write_timing_model does, so only the data path and the
# capture clock are derated.
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs
set_input_delay 0 -clock [all_clocks] $inputs

# worst slack from each input, with the SDC's derate and with none
proc worst_slacks {ports} {
  set found {}
  foreach port $ports {
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      dict set found [get_full_name $port] $delay $worst
    }
  }
  return $found
}
set derated [worst_slacks $inputs]
foreach side {early late} {
  foreach type {cell_delay net_delay cell_check} { set_timing_derate -$side -$type 1.0 }
}
set nominal [worst_slacks $inputs]

# table
set rows {}
foreach port [lsort -dictionary [dict keys $derated]] {
  set row [list $port]
  foreach delay {max min} {
    set with [dict get $derated $port $delay]
    set without [dict get $nominal $port $delay]
    if {$with eq "" || $without eq ""} {
      lappend row inf inf inf
    } else {
      lappend row [format %.6f $with] [format %.6f $without] [format %.6f [expr {$without - $with}]]
    }
  }
  if {[lindex $row 3] ne "inf" || [lindex $row 6] ne "inf"} { incr checked }
  lappend rows [join $row \t]
}
if {![info exists checked]} { error "view_derate.tcl: no input of $::env(VIEW_DB) has a timing check" }
set handle [open $::env(VIEW_TABLE) w]
puts $handle "# $corner derate of search_slice inputs by scripts/view_derate.tcl from\
  [file tail $::env(VIEW_DB)], [file tail $::env(VIEW_SDC)], [expr {$spef eq "" ? "placement" : [file tail $spef]}],\
  [join [lmap lib $libs {file tail $lib}] {, }]"
puts $handle [join {port setup_derated setup_nominal setup_delta hold_derated hold_nominal hold_delta} \t]
puts $handle [join $rows \n]
close $handle
puts [join $rows \n]
puts "view_derate.tcl: wrote $::env(VIEW_TABLE) ($checked of [llength $rows] inputs checked)"
