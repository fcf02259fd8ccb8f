# Setup fix on the ECO's routed top
# Reads the eco variant's 6_final and writes this variant's 6_1_fill, for do-6_report and
# do-gds (make chip-eco-fix). The last setup misses are sized up on sign-off's RC corners,
# with no new cell, and only the nets of the resized cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set eco [file dirname $::env(RESULTS_DIR)]/eco
file copy -force $eco/6_final.odb $::env(RESULTS_DIR)/5_fix_in.odb
file copy -force $eco/6_1_fill.sdc $::env(RESULTS_DIR)/5_fix_in.sdc
load_design 5_fix_in.odb 5_fix_in.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_fix_in_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

remove_fillers
set block [ord::get_db_block]
proc fix_signature {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}
  }]
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}$nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [fix_signature $inst]
}
global_route -start_incremental

# sizing and pin swaps only
# In run ac the ECO left the aligner's path at -0.062 ns after its reroutes. A new buffer
# would need a site and a new net; a larger cell on the path only widens, and the 0.1 ns
# margin covers the reroute of its nets.
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports test_mode]
detailed_placement -max_displacement {2500 500}
check_placement -verbose

# reroute the changed nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [fix_signature $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}
puts "eco_fix: rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_placement -max_displacement {2500 500}
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_fix_antennas.log]} {
  error "antenna violations left after $round rounds of repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
