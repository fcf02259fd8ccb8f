# Synthesis of the slice (SYNTH_SCRIPT): the flow's own synthesis script with one change.
# Its technology mapping uses abc's default script for a Liberty, which maps for area, in
# place of the flow's script, which maps against the 10 ns target and then buffers, sizes
# up and sizes down. At placement this took the slice from 13,678 to 11,833 cells for
# 0.28 ns of placed slack, still met (runs/2026-12-25_cell_count.rst). Repair after
# placement sizes and buffers the paths that need it. The flow's other steps stay as they
# are. The top keeps abc's delay mapping without the buffering and sizing (its config.mk
# says why).
# Yosys commands reach Tcl through 'unknown', so a procedure named abc takes the flow's call.
# The flow calls abc once, for the mapping; a retiming call (-dff) would pass unchanged.
proc abc { args } {
  if { "-dff" in $args } {
    return [yosys abc {*}$args]
  }
  set kept {}
  set skip 0
  foreach arg $args {
    if { $skip } {
      set skip 0
      continue
    }
    if { $arg in {-script -D -constr} } {
      set skip 1
      continue
    }
    lappend kept $arg
  }
  puts "synth_area_map: abc $kept"
  yosys abc {*}$kept
}
source $::env(SCRIPTS_DIR)/synth.tcl
