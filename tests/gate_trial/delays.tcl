# sg13g2_slgcp_1 against sg13g2_buf_8, from the kit's Liberty
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
define_corners slow typ fast
foreach {corner lib} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$lib.lib
}
read_verilog $::env(GATE_PROBE)
link_design gate_probe

# Report text of a command. with_output_to_variable can't see the caller's variables and
# hides errors, so the report is redirected here.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

proc arc_delays {from to corner} {
  set report [capture { report_dcalc -from $from -to $to -corner $corner -digits 4 }]
  set delays [regexp -all -inline {Delay = ([0-9.]+)} $report]
  set slews [regexp -all -inline {\nSlew = ([0-9.]+)} $report]
  if {[llength $delays] != 4 || [llength $slews] != 4} {
    puts "gate_trial: FAIL report_dcalc $from to $to ($corner) gave no rise and fall delay"
    exit 1
  }
  return [list [lindex $delays 1] [lindex $delays 3] [lindex $slews 1] [lindex $slews 3]]
}

# The input edge is the slice clock pin's edge at each corner (SLICE_CLOCK_SLEW in flow.mk).
foreach corner {slow typ fast} {
  set edge $::env(GATE_EDGE_$corner)
  set_input_transition $edge [all_inputs]
  foreach load [list $::env(GATE_LOAD_$corner) 0.039 0.065] {
    set_load $load [get_ports {gated buffered}]
    lassign [arc_delays u_gate/CLK u_gate/GCLK $corner] gate_rise gate_fall gate_rise_slew gate_fall_slew
    lassign [arc_delays u_buffer/A u_buffer/X $corner] buffer_rise buffer_fall buffer_rise_slew buffer_fall_slew
    puts [format "gate_trial: delay %s edge %.3f load %.1f fF slgcp_1 %.3f/%.3f (slew %.3f/%.3f) buf_8 %.3f/%.3f (slew %.3f/%.3f) ns" \
      $corner $edge [expr {$load * 1000}] $gate_rise $gate_fall $gate_rise_slew $gate_fall_slew \
      $buffer_rise $buffer_fall $buffer_rise_slew $buffer_fall_slew]
  }
}
