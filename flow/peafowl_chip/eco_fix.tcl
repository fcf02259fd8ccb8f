# Setup fix on the ECO's routed top
# Reads the eco variant's 6_final and writes this variant's 6_1_fill, for do-6_report and
# do-gds (make chip-eco-fix). The last setup misses are sized up on sign-off's RC corners,
# judged by the timer on the extraction, with no new cell, and only the nets of the resized
# cells and of the hold repair are routed again. Slew and hold are then judged on a fresh
# extraction until a round changes nothing, and a pin over its limit stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_close.tcl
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

# sizing only, judged on the extraction
# The ECO leaves the aligner's path short after its reroutes (-0.062 ns in run ac, -0.132 ns
# with the shared clock-leaf copies). A new buffer would need a site and a new net; a larger
# cell on the path only widens. The resizer's repair_timing reads its own estimate for the
# nets of each cell it changes, and in the trials of the stage with it (runs ak and al) that
# read 0.125 and 0.224 ns more slack than sign-off found afterwards, while the wire
# capacitance of the path's nets changed by under 4 fF. Here each larger size of each cell
# on the worst path is tried in turn with the extracted parasitics kept on every net, and
# the one that gives the most worst setup slack, without taking the worst hold slack below
# 0.05 ns (or below where it stood, if lower), is kept, until the worst setup slack reaches the 0.1 ns margin or no
# size helps. The 0.1 ns covers the legalization and reroute of the resized cells' nets.
set fix_margin 0.1
set fix_db [ord::get_db]
proc fix_larger {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base drive]} { return {} }
  set out {}
  foreach size {1 2 4 8 16} {
    if {$size <= $drive} continue
    if {[$::fix_db findMaster ${base}_$size] ne "NULL"} { lappend out ${base}_$size }
  }
  return $out
}
set hold_floor [expr {min([worst_slack -min], 0.05)}]
for {set step 0} {$step < 20} {incr step} {
  set wns [worst_slack -max]
  if {$wns >= $fix_margin} break
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_wns $wns
  # the path's cells are read before any change, which leaves the path's objects stale
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  set tried {}
  foreach name $names {
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[llength [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock"]]} continue
    set from [[$inst getMaster] getName]
    foreach size [fix_larger $inst] {
      replace_cell [get_cells $name] $size
      set setup [worst_slack -max]
      set hold [worst_slack -min]
      replace_cell [get_cells $name] $from
      if {$setup > $best_wns + 0.001 && $hold >= $hold_floor} {
        set best [list $name $from $size]
        set best_wns $setup
      }
    }
  }
  if {$best eq ""} {
    puts [format "eco_fix: no size helps at %.3f ns" $wns]
    break
  }
  lassign $best name from size
  replace_cell [get_cells $name] $size
  puts [format "eco_fix: %s %s to %s, worst setup slack %.3f to %.3f ns" $name $from $size $wns $best_wns]
}
report_worst_slack -max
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

# slew and hold on the extraction of the rerouted final top, and every pin against its limit
# The resized cells load their input nets more, and the reroute lays new wires beside nets
# that this stage did not change (eco_close.tcl). A pin over its limit stops the stage. The
# slew passes here count from 10, so that their buffers' names differ from the ECO's.
set eco_slew_pass 9
eco_close_run 5_fix 1 $route_args {-max_displacement {2500 500}}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
