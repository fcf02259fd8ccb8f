# The ECO stages' limit check (flow/peafowl_chip/eco_close.tcl) on a routed top, alone
# Run by tests/eco_close/run.sh, in a flow variant of its own that holds a copy of the
# database: the top is extracted as the ECO stages extract it, and every pin over its limit is
# listed. Exit 1 on such a pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_close.tcl
eco_close_extract $::env(RESULTS_DIR)/probe
set over [eco_close_over]
foreach item $over {
  lassign $item kind pin limit value
  puts "eco_close probe: max $kind at $pin: $value against $limit"
}
puts "eco_close probe: [llength $over] pins over their limits"
exit [expr {[llength $over] > 0}]
