# Release 1.3 on release 1.2's final top, wired from the spare cells
# Reads the eco1 variant's 6_final (release 1.2 as released) and writes this variant's
# 6_1_fill, for do-6_report and do-gds (make eco2-layout). No cell is added, removed, moved or
# resized. New nets and nets that lose a pin are routed again on Metal2 and Metal3; a net that
# only gains a pin (tapped) keeps its wiring and gains a branch on Metal2 and Metal3
# (eco2_route.tcl); every other net keeps its wiring.
source $::env(SCRIPTS_DIR)/load.tcl
set released [file dirname $::env(RESULTS_DIR)]/eco1
file copy -force $released/6_final.odb $::env(RESULTS_DIR)/5_eco2_in.odb
file copy -force $released/6_1_fill.sdc $::env(RESULTS_DIR)/5_eco2_in.sdc
load_design 5_eco2_in.odb 5_eco2_in.sdc
set_propagated_clock [all_clocks]
read_spef $released/6_final.spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
# Metal4 and above stay as released in 1.2, so the change costs at most Metal1 to Metal3,
# Via1 and Via2. A Via3 counts as Metal4 here (vias go by their top layer).
set top_layer Metal3
set held_layers {Metal4 Metal5 TopMetal1 TopMetal2}
set report [open $::env(REPORTS_DIR)/5_eco2_change.txt w]
proc note {text} {
  puts $text
  puts $::report $text
}

# nets by function (scripts/eco2_nets.py on release 1.2's final netlist)
source $::env(ECO2_NETS)

# released wiring, for the check after routing
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_check.tcl
write_wires $block $::env(RESULTS_DIR)/5_eco2_wires_before.txt

# layers that a net's wiring uses, vias by their top layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        dict set layers [[$via getTopLayer] getName] 1
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

proc held_wiring {net} {
  set held 0
  foreach layer [wire_layers $net] {
    if {$layer in $::held_layers} { set held 1 }
  }
  return $held
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} { incr count }
  }
  return $count
}

# a net of eco2_net(FUNCTION) with room for ADDED more loads and no wiring on a held layer
# Only a net whose wiring lies below Metal4 takes the new load, as when tapped nets were routed
# again in full: the tap choices stay those of that method, and the branch lands on the net's
# Metal2 or Metal3 wiring.
proc tap {function added} {
  foreach entry $::eco2_net($function) {
    lassign $entry name
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco2: net $name ($function) is not in the database" }
    if {[sinks $net] + $added > $::fanout_limit} continue
    if {[held_wiring $net]} continue
    note "tap $function: $name ([sinks $net] loads before, [join [lsort [wire_layers $net]] {, }])"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { note "    load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $net
  }
  error "eco2: no net for $function with room for $added loads below Metal4"
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco2: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc driver_point {net} { return [center [[$net getFirstOutput] getInst]] }

# spare cells
# A cluster's cells are named spareN_KINDk, with every input on a spareN_tieM_lo net and no
# output connected while unused.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare(\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind]} continue
  if {$kind eq "tie"} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare*_tie*_lo [$net getName]])} { set free 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
  }
  if {$free} { lappend spares $inst }
}
note "free spare cells: [llength $spares]"

# Released wiring may cover a spare's output pin on Metal2, which the router cannot reach
# without moving that net. A via onto the pin needs a place along the pin's centre line
# where its Metal2 pad (0.29 um tall) keeps 0.21 um from every other net's Metal2, so a spare
# whose output pin has no such place is passed over.
set tile [expr {10 * $dbu}]
set pad [expr {int(0.145 * $dbu)}]
set clearance [expr {int(0.21 * $dbu)}]
set pin_tiles {}
set pins {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2}]
    set key [$inst getName]
    dict set pins $key [list $column [expr {[$box yMin] + $pad}] [expr {[$box yMax] - $pad}]]
    for {set x [expr {([$box xMin] - $dbu) / $tile}]} {$x <= ([$box xMax] + $dbu) / $tile} {incr x} {
      for {set y [expr {([$box yMin] - $dbu) / $tile}]} {$y <= ([$box yMax] + $dbu) / $tile} {incr y} {
        dict lappend pin_tiles $x,$y $key
      }
    }
  }
}
set blocked {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getTopLayer] getName] ne "Metal2" && [[$via getBottomLayer] getName] ne "Metal2"} continue
      } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      set seen {}
      for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
        for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
          if {![dict exists $pin_tiles $x,$y]} continue
          foreach key [dict get $pin_tiles $x,$y] {
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lassign [dict get $pins $key] column low high
            if {$x1 + $clearance + $pad <= $column - $pad || $x0 - $clearance - $pad >= $column + $pad} continue
            dict lappend blocked $key [list [expr {$y0 - $clearance - $pad}] [expr {$y1 + $clearance + $pad}]]
          }
        }
      }
    }
  }
}
set covered {}
dict for {key intervals} $blocked {
  lassign [dict get $pins $key] column low high
  set reach $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $reach} break
    if {$to > $reach} { set reach $to }
  }
  if {$reach >= $high} { dict set covered $key 1 }
}
set spares [lmap inst $spares {expr {[dict exists $covered [$inst getName]] ? [continue] : $inst}}]
note "spare cells whose output pin released Metal2 wiring covers: [dict size $covered]; usable: [llength $spares]"

# nearest free spare of MASTER to POINT
set used {}
proc spare {master point purpose} {
  set best ""
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::used [$inst getName]]} continue
    set distance [distance_um [center $inst] $point]
    set cost $distance
    if {[string match sg13g2_sdf* $master]} { set cost [expr {$distance + 0.25 * [leaf_for $inst 1]}] }
    if {$best eq "" || $cost < [lindex $best 2]} { set best [list $inst $distance $cost] }
  }
  if {$best eq ""} { error "eco2: no free $master left for $purpose" }
  set inst [lindex $best 0]
  dict set ::used [$inst getName] $purpose
  regexp {^spare(\d+)_} [$inst getName] -> cluster
  note [format "spare %-18s %-18s cluster %-3s %6.1f um from its logic  %s" [$inst getName] $master $cluster [lindex $best 1] $purpose]
  return $inst
}

# connections
# A net that gains or loses a pin is changed. Spare cells and tie nets keep their dont_touch,
# lifted for the edit.
set changed {}
set gained {}
set lost {}
set created {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  set keep {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend keep $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::lost [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::gained [$net getName] $iterm
  foreach object $keep { $object setDoNotTouch 1 }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco2_$name]
  if {$net eq "NULL"} { error "eco2: net eco2_$name exists" }
  dict set ::created [$net getName] $net
  return $net
}

proc centroid {args} {
  set x 0
  set y 0
  foreach point $args { incr x [lindex $point 0]; incr y [lindex $point 1] }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# the release 1.2 logic that the change joins
set pkt_register [instance {u_core.u_irq_ctrl.pkt_det$_DFF_PN0_}]
set pkt_next [pin_net $pkt_register D]
set pkt_pad [instance u_pad_44_pkt_det.u_pad]
set pkt_point [center $pkt_register]
note "pkt_det register at [lmap v $pkt_point {expr {$v / double($dbu)}}] um"

# The pad's buffer stays on the register's output with no gate between them.
set pad_buffer [[[pin_net $pkt_pad c2p] getFirstOutput] getInst]
if {[[pin_net $pad_buffer A] getName] ne [[pin_net $pkt_register Q] getName]} {
  error "eco2: the pkt_det pad's buffer is not on the pkt_det register"
}

# clock leaf
# The tail flop and the pkt_det register feed each other through one gate, so the tail joins
# the register's own leaf when it has room. Otherwise a core_clk leaf of registers alone (no
# macro or slice clock pin, which are tapped early), with room, a driver at most 300 um from
# the tail, and an arrival with the new branch's estimated delay within 50 ps of the
# register's at slow and fast and that delay earlier than the latest sink.
set register_clock [get_pins {u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/CLK}]
set own_leaf [pin_net $pkt_register CLK]
# With both corners loaded, a pin's latest arrival is the slow corner's and its earliest the
# fast corner's.
set corners_used {slow fast}
proc clock_arrival {pin corner} {
  return [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}
foreach corner $corners_used {
  set register_arrival($corner) [clock_arrival $register_clock $corner]
  note [format "pkt_det register clock arrival %.3f ns (%s)" $register_arrival($corner) $corner]
}
set latest_sink 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [clock_arrival $pin slow]
  if {$arrival ne "" && $arrival > $latest_sink} { set latest_sink $arrival }
}
note [format "latest register clock arrival %.3f ns (slow)" $latest_sink]

# Branch delay estimate: the wire's Elmore delay at the slow corner's unit resistance and
# capacitance of Metal2, with the flop's clock pin at its end.
set branch_r_per_um [expr {[[[ord::get_db_tech] findLayer Metal2] getResistance] / 0.2}]
set branch_c_per_um 0.2e-15
proc branch_delay_ns {length_um} {
  set r [expr {$::branch_r_per_um * $length_um}]
  set c [expr {$::branch_c_per_um * $length_um}]
  return [expr {(0.5 * $r * $c + $r * 2e-15) * 1e9}]
}

proc leaf_for {inst {quiet 0}} {
  set own $::own_leaf
  set driver [$own getFirstOutput]
  set distance [distance_um [center [$driver getInst]] [center $inst]]
  if {[sinks $own] + 1 <= $::fanout_limit && ![held_wiring $own]} {
    if {$quiet} { return $distance }
    note [format "clock %-18s on %-32s %d loads before, the pkt_det register's own leaf, driver %.1f um away, branch %.1f ps estimated" \
      [$inst getName] [$own getName] [sinks $own] $distance [expr {1000 * [branch_delay_ns $distance]}]]
    return $own
  }
  set best ""
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    if {[sinks $net] + 1 > $::fanout_limit || [held_wiring $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance [distance_um [center [$driver getInst]] [center $inst]]
    if {$distance > 300} continue
    set registers 1
    set sink ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match sg13g2_sdfrbpq* [$master getName]]} { set registers 0; break }
      set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {!$registers || $sink eq ""} continue
    set clocks [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} continue
    set delay [branch_delay_ns $distance]
    set fits 1
    foreach corner $::corners_used {
      set arrival [expr {[clock_arrival $sink $corner] + $delay}]
      if {abs($arrival - $::register_arrival($corner)) > 0.050} { set fits 0 }
    }
    if {[clock_arrival $sink slow] + $delay > $::latest_sink - $delay} { set fits 0 }
    if {!$fits} continue
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $delay] }
  }
  if {$best eq "" && $quiet} { return 1e9 }
  if {$best eq ""} { error "eco2: no core_clk register leaf for [$inst getName]" }
  lassign $best net distance delay
  if {$quiet} { return $distance }
  note [format "clock %-18s on %-32s %d loads before, driver %.1f um away, branch %.1f ps estimated" \
    [$inst getName] [$net getName] [sinks $net] $distance [expr {1000 * $delay}]]
  return $net
}

# hold tail: set while pkt_det is high with its count at 0
set detect_n [tap pkt_det_n 1]
set hold_zero [tap pkt_hold_zero 1]
set tail [spare sg13g2_sdfrbpq_1 $pkt_point "hold tail (u_irq_ctrl.pkt_tail)"]
join_pin $tail CLK [leaf_for $tail]
set tail_q [new_net pkt_tail]
join_pin $tail Q $tail_q

set gate [spare sg13g2_inv_1 [centroid [driver_point $hold_zero] $pkt_point] "pkt_hold nonzero"]
join_pin $gate A $hold_zero
join_pin $gate Y [new_net pkt_hold_nonzero]
set hold_nonzero [pin_net $gate Y]
set gate [spare sg13g2_nor2_1 [centroid [driver_point $detect_n] $pkt_point] "hold tail next"]
join_pin $gate A $detect_n
join_pin $gate B $hold_nonzero
join_pin $gate Y [new_net pkt_tail_d]
set tail_next [pin_net $gate Y]
join_pin $tail D $tail_next
set inverter [spare sg13g2_inv_1 $pkt_point "hold tail inverted"]
join_pin $inverter A $tail_q
join_pin $inverter Y [new_net pkt_tail_n]

# pkt_det stays high for the tail cycle
set gate [spare sg13g2_a21o_1 $pkt_point "pkt_det next"]
join_pin $gate A1 $tail_next
join_pin $gate A2 [pin_net $inverter Y]
join_pin $gate B1 $pkt_next
join_pin $gate X [new_net pkt_det_d]
join_pin $pkt_register D [pin_net $gate X]

# ID: the metal revision moves from bit 0 to bit 1
# Release 1.2 sets read data bit 0 at ID through a spare a21o ahead of the register's D. That
# gate moves to bit 1, and bit 0 gets its released input back.
set read_bit0 [instance {u_core.u_reg_file.rd_data\[0\]$_DFFE_PN0P_}]
set read_bit1 [instance {u_core.u_reg_file.rd_data\[1\]$_DFFE_PN0P_}]
set id_gate [[[pin_net $read_bit0 D] getFirstOutput] getInst]
if {![string match spare*_andor* [$id_gate getName]] || [[pin_net $id_gate A1] getName] ne "eco1_select_id" || \
    [[pin_net $id_gate A2] getName] ne "eco1_read_load"} {
  error "eco2: read data bit 0 is not driven by release 1.2's ID gate"
}
set bit0_next [pin_net $id_gate B1]
set bit1_next [pin_net $read_bit1 D]
set old_output [pin_net $id_gate X]
note [format "ID gate %s moves from read data bit 0 to bit 1, %.1f um from bit 1's register" [$id_gate getName] \
  [distance_um [center $id_gate] [center $read_bit1]]]
join_pin $id_gate X [new_net read_bit1_d]
join_pin $id_gate B1 $bit1_next
join_pin $read_bit1 D [pin_net $id_gate X]
join_pin $read_bit0 D $bit0_next
if {[llength [$old_output getITerms]]} { error "eco2: [$old_output getName] still has pins" }
note "removed net [$old_output getName], which has no pins left"
dict unset lost [$old_output getName]
odb::dbNet_destroy $old_output

# resets
# The core reset's buffer tree, traced back from the pkt_det register's RESET_B: the tail
# joins the register's own reset net if it has room, else the tree's nearest leaf with room,
# in both cases with no wiring on a held layer.
set root [pin_net $pkt_register RESET_B]
set own_reset $root
while {1} {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
  set root [[[$driver getInst] findITerm A] getNet]
}
set tree [list $root]
set reset_leaves {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  set net [lindex $tree $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend tree [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      dict set reset_leaves [$net getName] $net
    }
  }
}
note "core reset tree from [$root getName]: [llength $tree] nets, [dict size $reset_leaves] with registers"
proc reset_for {inst} {
  set best ""
  set candidates $::reset_leaves
  if {[sinks $::own_reset] + 1 <= $::fanout_limit && ![held_wiring $::own_reset]} {
    set candidates [dict create [$::own_reset getName] $::own_reset]
  }
  dict for {name net} $candidates {
    if {[sinks $net] + 1 > $::fanout_limit || [held_wiring $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance [distance_um [center [$driver getInst]] [center $inst]]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "eco2: no reset leaf with room for [$inst getName]" }
  note [format "reset %-18s on %-12s %d loads before, driver %.1f um away" [$inst getName] [[lindex $best 0] getName] [sinks [lindex $best 0]] [lindex $best 1]]
  return [lindex $best 0]
}
join_pin $tail RESET_B [reset_for $tail]

# Scan input and scan enable stay on their tie nets, so the tail is off the chains.
foreach pin {SCD SCE} {
  if {![string match spare*_tie*_lo [[pin_net $tail $pin] getName]]} { error "eco2: [$tail getName]/$pin is not tied" }
}

# changed nets
# New nets and nets that lost a pin are routed again in full; nets that only gained a pin
# (tapped) keep their wiring and gain a branch.
set tapped {}
dict for {name net} $created { dict set changed $name $net }
dict for {name net} $lost { dict set changed $name $net }
dict for {name iterms} $gained {
  if {![dict exists $changed $name]} { dict set tapped $name $iterms }
  dict set changed $name [$block findNet $name]
}
note "changed and new nets: [dict size $changed], [dict size $tapped] of them tapped"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[held_wiring $net]} { error "eco2: changed net $name has wiring on a held layer" }
  if {[sinks $net] > $fanout_limit} { error "eco2: $name has [sinks $net] loads" }
  if {[dict exists $tapped $name]} {
    set iterms [dict get $tapped $name]
    note "  $name: [sinks $net] loads, tapped for [join [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] {, }]"
  } else {
    note "  $name: [sinks $net] loads"
  }
}
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare*_tie*_lo [[$iterm getNet] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      error "eco2: $name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
write_db $::env(RESULTS_DIR)/5_eco2_netlist.odb

# hold before routing
# Both paths between the tail and the pkt_det register at the fast corner, with every net's
# parasitics estimated from placement.
estimate_parasitics -placement
foreach {from to} [list [$tail getName] [$pkt_register getName] [$pkt_register getName] [$tail getName]] {
  set path [find_timing_paths -from [get_pins $from/CLK] -to [get_pins $to/D] -path_delay min -scenes fast]
  if {[llength $path] == 0} { error "eco2: no path from $from to $to" }
  note [format "hold at fast before routing, %s to %s: slack %.3f ns (estimated)" $from $to [get_property $path slack]]
}

# routing
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_route.tcl
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
