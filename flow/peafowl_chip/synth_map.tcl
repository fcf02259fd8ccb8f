# Synthesis of the top (SYNTH_SCRIPT): the flow's own script, with abc's delay mapping but
# without abc's buffering and sizing (abc_map.script in place of abc_area.script).
# Yosys commands reach Tcl through 'unknown', so a procedure named abc takes the flow's call.
# The flow calls abc once, for the mapping; a retiming call (-dff) would pass unchanged.
proc abc { args } {
  if { "-dff" in $args } {
    return [yosys abc {*}$args]
  }
  set index [lsearch -exact $args -script]
  if { $index < 0 } {
    error "synth_map: the flow's abc call has no -script"
  }
  lset args [expr { $index + 1 }] $::env(PEAFOWL_ROOT)/flow/peafowl_chip/abc_map.script
  puts "synth_map: abc $args"
  yosys abc {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
