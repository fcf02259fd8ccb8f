# Timing ECO on the routed top
# Reads the base variant's 6_final and writes this variant's 6_1_fill, for do-6_report and
# do-gds (make chip-eco). We repair slew, setup and hold on the routed parasitics and then
# reroute only the nets that changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_close.tcl
set base [file dirname $::env(RESULTS_DIR)]/base
file copy -force $base/6_final.odb $::env(RESULTS_DIR)/5_eco_in.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/5_eco_in.sdc
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
# parasitics at sign-off's RC corners, max at slow and min at fast
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# pad straps: wide shapes split and TopVia2 arrays cleared, before anything is rerouted
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_straps.tcl

# repair
# Sizing, pin swaps and new buffers only. Every change then shows on a cell as a new master,
# place or net.
remove_fillers
set block [ord::get_db_block]

# Repair estimates wires with the platform's values, not the extraction at maximum RC, and
# left 30 nets up to 0.18 ns over the 1.0 ns transition limit, so it aims 20% under it.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Setup is repaired to a 0.2 ns margin: the flow's own view of the map's bank paths read
# 0.4 ns better than sign-off's at maximum RC, and rerouting the changed nets costs more.
set ::env(SETUP_SLACK_MARGIN) 0.2
# Legalization of the new cells
# The repair places a wire buffer on the net's route, which may cross a macro, and the placer
# searches only 500 sites and 100 rows around it by default: in trial run n one buffer of
# the scan-enable repair found no site (DPL-0036). The window here, in um, reaches across the
# widest macro, and the cells that fit nearby still stay nearby.
set eco_dpl_args {-max_displacement {2500 500}}

proc eco_signature {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}
  }]
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}$nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}
global_route -start_incremental

# test clocks from the quadrant taps
# In test mode core_clk reaches the smp_clk and spi_sclk registers through their clock muxes
# and then through those clocks' own trees, so they were the latest core_clk sinks: 3.108 ns
# in run o, and the test-mode skew 0.714 ns against 0.6 ns. The tree builder fed each mux
# through two levels of its buffers under the quadrant tap. A mux within 300 um of the tap's
# buffer takes the tap net itself, which changes nothing in functional mode. In run aa both
# muxes stood 680 and 930 um from their taps, and the unbuffered wire made the spi_sclk
# registers later still (3.349 ns, test-mode skew 0.943 ns), so a farther mux keeps its feed.
# The tree step now feeds each mux's test input like an SRAM pin (post_cts_clock.tcl), and a
# mux fed that way keeps its feed here.
set eco_test_reach 300
set eco_test_clock_nets {}
foreach mux {u_core.u_clock_reset.u_smp_clk_mux.u_mux u_core.u_clock_reset.u_spi_sclk_mux.u_mux} {
  set iterm [[$block findInst $mux] findITerm A1]
  set net [$iterm getNet]
  set path [list $net]
  while {![regexp {^clk_(ne|nw|se|sw)_clk$} [$net getName]] && [llength $path] < 6} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  if {![regexp {^clk_(ne|nw|se|sw)_clk$} [$net getName]] || [llength $path] == 1} {
    puts "test clock: $mux keeps [[lindex $path 0] getName] ([join [lmap item $path { $item getName }] { < }])"
    continue
  }
  set tap_buffer ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set tap_buffer [$other getInst] }
  }
  lassign [[$block findInst $mux] getLocation] mx my
  lassign [$tap_buffer getLocation] tx ty
  set reach [expr {(abs($mx - $tx) + abs($my - $ty)) / double([$block getDbUnitsPerMicron])}]
  if {$reach > $eco_test_reach} {
    puts [format "test clock: %s keeps %s, %.0f um from %s" $mux [[lindex $path 0] getName] $reach [$tap_buffer getName]]
    continue
  }
  $iterm disconnect
  $iterm connect $net
  lappend eco_test_clock_nets [lindex $path 0] $net
  puts "test clock: $mux from [[lindex $path 0] getName] to [$net getName], [expr {[llength $path] - 1}] buffers earlier"
}

# clock balance of the SRAM and slice clock pins, on the routed parasitics
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_clock.tcl
lappend ::eco_clock_nets {*}$eco_test_clock_nets

# clock leaves spread over the die
# A leaf of the tree can drive registers that placement put far apart: in clean run m one
# spi_sclk leaf drove three registers beside its buffer and two 800 um away, and those saw
# 302 ps at the typical corner against the 150 ps limit. A leaf whose loads see more than
# 0.18 ns at slow hands the registers over 200 um from its buffer to copies of the buffer,
# on the same input net, so they stay at the same depth of the tree. The far registers are
# grouped by place first, one copy at the centre of each group: in run p a single copy stood
# between two groups 900 um apart and its loads still saw 152.5 ps at typical. The tree
# builder's dummy loads (clkload) stay behind: in run o a leaf whose five registers all
# stood 800 um from its buffer kept 159 ps at typical because one such load made it look
# like a branch.
set eco_leaf_reach 200
set eco_leaf_slew 0.18
set split_leaves 0
set eco_far_copies {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set inst [$iterm getInst]
    # the tree builder's dummy loads drive nothing and stay with the leaf
    if {[string match clkload* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} { set leaf 0; break }
    lappend loads $iterm
  }
  if {!$leaf || $driver eq "" || [llength $loads] == 0} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$db_net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  if {$worst <= $eco_leaf_slew} continue
  lassign [$buffer getLocation] bx by
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $bx) + abs($ly - $by) > $eco_leaf_reach * $eco_dbu} { lappend far $iterm }
  }
  if {[llength $far] == 0} continue

  # groups: a register joins the first group whose first register is within reach
  set groups {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] lx ly
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [[[lindex $groups $index 0] getInst] getLocation] gx gy
      if {abs($lx - $gx) + abs($ly - $gy) <= $eco_leaf_reach * $eco_dbu} {
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $iterm] }
  }

  # A group joins a copy made for another leaf of the same tree where that copy stands within
  # reach of every register of the group and keeps to the fanout limit of 8. Each copy is fed
  # by a wire as long as the distance that made its registers far: in run ac the spi_sclk
  # tree's far registers, 900 um north of the rest across slice1, got four copies, and the
  # one that served a single register had 1,020 um of input wire for it, which came out
  # 0.359 ns long and made that register the latest sink in shift and capture mode, 0.375 ns
  # after its siblings and 145 um from another leaf's copy.
  regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+_[0-9]+)_(.+)$} [$db_net getName] -> tree
  if {![info exists tree]} { set tree [$db_net getName] }
  set index 0
  set shared 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] lx ly
      incr sum_x $lx
      incr sum_y $ly
    }
    set far_net ""
    set best ""
    if {[dict exists $eco_far_copies $tree]} {
      foreach entry [dict get $eco_far_copies $tree] {
        lassign $entry other_net cx cy
        if {[llength [$other_net getITerms]] - 1 + [llength $group] > 8} continue
        set reach 0
        set distance 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] lx ly
          set reach [expr {max($reach, abs($lx - $cx) + abs($ly - $cy))}]
          incr distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        }
        if {$reach > $eco_leaf_reach * $eco_dbu} continue
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other_net $distance] }
      }
    }
    if {$best ne ""} {
      set far_net [lindex $best 0]
      incr shared
    } else {
      set suffix [expr {$index == 0 ? "_far" : "_far$index"}]
      set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]$suffix]
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      set far_net [odb::dbNet_create $block [$db_net getName]$suffix]
      $far_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm X] connect $far_net
      dict lappend eco_far_copies $tree [list $far_net $cx $cy]
      incr index
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend ::eco_clock_nets $far_net
  }
  unset tree
  lappend ::eco_clock_nets $db_net
  puts [format "clock leaf %s at %.3f ns: %d of its %d registers go to %d new copies of %s and %d groups to copies of other leaves" \
    [$db_net getName] $worst [llength $far] [llength $loads] $index [$buffer getName] $shared]
  incr split_leaves
}
global_connect
puts "clock leaves split: $split_leaves"

# slew on the extraction, ahead of the timing repair, which then sees its changes
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_slew.tcl

repair_timing_helper -setup -sequence "sizeup,buffer"
repair_timing_helper -hold

# Hold in test mode: with test_mode at 0 the scan enable is 0 and no path ends on a scan
# input, so the repair above never sees the chains' hops, and three of them missed hold by up
# to 0.074 ns at the fast corner in shift and capture. With test_mode at 1 every register is
# on core_clk and the hops are timed; hold is repaired there too.
set_case_analysis 1 [get_ports test_mode]
repair_timing_helper -hold
set_case_analysis 0 [get_ports test_mode]

# slew and capacitance
# The resizer reads its own estimate of the wires, not the SPEF, and with none it fell back on
# wire load models (EST-0027), which left 125 long core nets over the 1.0 ns transition limit
# at sign-off (maximum RC). It repairs them after the timing repair, on placement estimates,
# so that the timing repair above still reads the extraction. Those estimates miss the
# detours around the slices (about 150 pins stayed over the limit in run f), which
# eco_slew.tcl above judges on the extraction; this pass covers the nets changed since.
estimate_parasitics -placement
repair_design_helper

# The scan enable tree and the test_mode net are constants with test_mode at 0, so the repair
# above leaves them alone, although their nets grew in placement and routing. They get one
# more repair with test_mode free.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement {*}$eco_dpl_args
check_placement -verbose

# reroute the changed nets
# Every net with a pin on a cell that is new, resized, moved or swapped loses its wires, so
# the router takes it again from fresh guides. A buffer splits a net, and both halves have a
# pin on the new cell.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_signature $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}
foreach net $::eco_clock_nets {
  dict set touched [$net getName] $net
}
puts "rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas
# Rerouted long nets can break the antenna rule again, so the repair and an incremental
# detailed route alternate until the check is clean, as in the flow's own routing step.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_placement {*}$eco_dpl_args
  detailed_route {*}$route_args
}
# A net can stay over the limit here: in run ac a scan-enable net kept a gate at 827 on
# Metal4 and 206 on Metal2 through three rounds, one new diode each, since the router joined
# each diode from above the long Metal2 run. The diode step below puts a diode beside every
# pin over 190, and the checks after it fail the ECO if any net is still over.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_first.log]} {
  puts "eco_timing: antenna violations left after $round rounds of repair, for the diode step below"
}

# antenna diodes at the SRAM inputs and at pins near the limit
# The diodes go in ahead of the last slew pass, which then judges their load: placed after
# it in clean run l, a margin diode took a net from under the limit to 1.0038 ns.
# The kit's deck read with a diode counted only from the layer that joins it
# (scripts/strict_antenna.py) found six SRAM inputs of u_map2 at cumulative ratios of 200.2
# to 221.9 on Metal3 and Metal4, against 200: their drivers join them only from Metal4 or
# Metal5 up, and the deck counts the SRAM's own input wiring from its GDS, which the LEF's
# partial areas understate (A_ADDR[7]: 221.9 in the deck, 158.9 in check_antennas; A_DIN[42]:
# 208.0 and 197.8). check_antennas passes them all, and repair_antennas -ratio_margin 35
# found none of them. With the check's ratios up to 63 points under the deck's, every SRAM
# input whose cumulative ratio reaches 100 on a metal layer below its driver (where the check
# still holds it to 200) gets an sg13g2_antennanp beside its pin, as the slices' inputs do.
# The deck reads standard cells' ratios close to check_antennas' own, but not always under
# them: in clean run f it read 200.28 on Metal4 at the input of the buf_4 place8285, where
# check_antennas read 199.69 and passed the net. Every other pin whose cumulative ratio
# reaches 190 (5% under the 200 that the check still holds it to, sixteen times that
# difference) gets a diode beside it too: seven pins of run f's final top. repair_antennas
# -ratio_margin found none of them on that routed database, even at a margin of 50.
# A gate that a slice output drives is held tighter still: the slice's driver joins its net
# only through the slice's own wiring, and in clean run l the deck read 203.04 on Metal2 at
# the D input of u_soft_map.pwr1_bin_q[2], where check_antennas read 54.46. Such a pin gets a
# diode from a cumulative ratio of 40 (a fifth of the limit).
# check_antennas keeps writing the last file named by -report_file: each later plain call
# rewrites it with violations only, which left this report and 5_eco_antennas.log empty after
# clean run g. The verbose report is therefore written under a scratch name, read, and copied
# to its kept name; the scratch file is removed once the last check has named its own file.
set ratio_report $::env(REPORTS_DIR)/5_eco_antenna_ratios.txt
set ratio_scratch $::env(REPORTS_DIR)/5_eco_antenna_scratch.txt
check_antennas -verbose -report_file $ratio_scratch
file copy -force $ratio_scratch $ratio_report
set diode_pins {}
set handle [open $ratio_report]
set pin ""
set cumulative ""
set from_slice 0
set slice_master [[ord::get_db] findMaster search_slice]
set slice_nets 0
set nets_read 0
while {[gets $handle line] >= 0} {
  if {[regexp {^Net:\s*(\S+)} $line -> net_name]} {
    set pin ""
    set from_slice 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $slice_master} { set from_slice 1 }
      }
    }
    incr slice_nets $from_slice
    incr nets_read
  } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst_name pin_name master]} {
    set pin [list $inst_name $pin_name]
    set floor [expr {[string match RM_* $master] ? 100.0 : $from_slice ? 40.0 : 190.0}]
  } elseif {$pin ne "" && [regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} {
  } elseif {$pin ne "" && [regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
    if {$cumulative eq ""} { error "no cumulative ratio before '$line' in $ratio_report" }
    if {$required == 200.0 && $cumulative >= $floor &&
        (![dict exists $diode_pins $pin] || $cumulative > [dict get $diode_pins $pin])} {
      dict set diode_pins $pin $cumulative
    }
    set cumulative ""
  }
}
close $handle
if {$nets_read == 0} {
  error "no net in $ratio_report: the antenna ratios were not read"
}
if {$slice_nets == 0} {
  error "no net in $ratio_report is driven by a slice: the net names were not matched"
}
puts "antenna ratios read on $nets_read nets, $slice_nets of them driven by a slice"
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}
global_route -start_incremental
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set sram_count 0
set margin_count 0
dict for {pin ratio} $diode_pins {
  lassign $pin inst_name pin_name
  set target [$block findInst $inst_name]
  if {$target eq "NULL"} { error "no instance $inst_name, read from $ratio_report" }
  set iterm [$target findITerm $pin_name]
  set box [$iterm getBBox]
  if {[string match RM_* [[$target getMaster] getName]]} {
    set inst [odb::dbInst_create $block $diode eco_sram_diode_$sram_count]
    incr sram_count
  } else {
    set inst [odb::dbInst_create $block $diode eco_margin_diode_$margin_count]
    incr margin_count
  }
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  puts "antenna diode at $inst_name/$pin_name (cumulative ratio $ratio)"
}
puts "antenna diodes at the SRAM inputs: $sram_count"
puts "antenna diodes at other pins within 5% of the limit: $margin_count"
global_connect
detailed_placement {*}$eco_dpl_args
check_placement -verbose
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_signature $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}
puts "rerouting [dict size $touched] nets after the SRAM diodes"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_placement {*}$eco_dpl_args
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]} {
  error "antenna violations left after $round rounds of repair"
}
# slew on the extraction of the rerouted layout
# The reroute and the antenna diodes change the loads that the first slew pass judged, and
# repair_design above works on estimates: in run g nine core pins stayed over their limits
# at sign-off (up to 1.16 ns against 1.0 ns, on nets that repair_design had buffered and on
# nets with new antenna diodes, and an SRAM address pin 4 ps over its 0.5952 ns). The routed
# result is extracted as sign-off extracts it, judged once more, and what changes is rerouted,
# until a pass on a fresh extraction changes nothing (eco_close.tcl). Hold is repaired after
# each pass: an SRAM's hold time grows with the slew at its clock pin, which the moved macro
# clock nets show only once routed (run eco6: a new 189 fF clock net gave u_sym's A_CLK
# 0.29 ns of slew and A_DIN[19] missed hold by 0.084 ns at slow), and the resized drivers
# are faster. Pins left over their limits are listed here; the setup fix, which writes the
# final top, stops on them.
eco_close_run 5_eco 0 $route_args $eco_dpl_args
file delete $ratio_scratch


filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
