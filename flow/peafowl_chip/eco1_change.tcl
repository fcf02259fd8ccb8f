# Release 1.2 on release 1.1's final top, wired from the spare cells
# Reads the eco variant's 6_final (release 1.1 as released) and writes this variant's 6_1_fill,
# for do-6_report and do-gds (make eco1-layout). No cell is added, removed, moved or resized:
# spare cells lose their tie connections and join the logic, and only the nets whose
# connections change are routed, below Metal5, while every other net keeps its wiring.
source $::env(SCRIPTS_DIR)/load.tcl
set released [file dirname $::env(RESULTS_DIR)]/eco
file copy -force $released/6_final.odb $::env(RESULTS_DIR)/5_eco1_in.odb
file copy -force $released/6_1_fill.sdc $::env(RESULTS_DIR)/5_eco1_in.sdc
load_design 5_eco1_in.odb 5_eco1_in.sdc
set_propagated_clock [all_clocks]
read_spef $released/6_final.spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
# Changed nets stay on Metal2 and Metal3: a long net taken up to Metal4 and down again leaves
# the gate at its end on a Metal3 run that its driver joins only through Metal4, and the
# change can add no antenna diode.
set top_layer Metal3
set held_layers {Metal5 TopMetal1 TopMetal2}
set report [open $::env(REPORTS_DIR)/5_eco1_change.txt w]
proc note {text} {
  puts $text
  puts $::report $text
}

# nets by function (scripts/eco1_nets.py on release 1.1's final netlist)
source $::env(ECO1_NETS)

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

# a net of eco1_net(FUNCTION) with room for ADDED more loads and no wiring on a held layer
proc tap {function added} {
  foreach entry $::eco1_net($function) {
    lassign $entry name
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco1: net $name ($function) is not in the database" }
    if {[sinks $net] + $added > $::fanout_limit} continue
    if {[held_wiring $net]} continue
    note "tap $function: $name ([sinks $net] loads, [join [lsort [wire_layers $net]] {, }])"
    return $net
  }
  error "eco1: no net for $function with room for $added loads below Metal5"
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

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
  if {$best eq ""} { error "eco1: no free $master left for $purpose" }
  set inst [lindex $best 0]
  dict set ::used [$inst getName] $purpose
  regexp {^spare(\d+)_} [$inst getName] -> cluster
  note [format "spare %-18s %-18s cluster %-3s %6.1f um from its logic  %s" [$inst getName] $master $cluster [lindex $best 1] $purpose]
  return $inst
}

# connections
# Every net that gains or loses a pin is changed and routed again; the tie nets of the
# spares lose theirs. Spare cells and tie nets keep their dont_touch, lifted for the edit.
set changed {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  set keep {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend keep $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
  foreach object $keep { $object setDoNotTouch 1 }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco1_$name]
  if {$net eq "NULL"} { error "eco1: net eco1_$name exists" }
  dict set ::changed [$net getName] $net
  return $net
}

# the release 1.1 logic that the change joins
set irq_register [instance {u_core.u_irq_ctrl.irq$_DFF_PN0_}]
set irq_next [pin_net $irq_register D]
set irq_pad [instance u_pad_43_irq.u_pad]
set read_bit8 [instance {u_core.u_reg_file.rd_data\[8\]$_DFFE_PN0P_}]
set read_bit0 [instance {u_core.u_reg_file.rd_data\[0\]$_DFFE_PN0P_}]
set enable_bit0 [instance {u_core.u_reg_file.irq_enable\[0\]$_DFFE_PN0P_}]
set write_bit8 [pin_net [instance {u_core.u_spi_slave.wr_data\[8\]$_DFFE_PN0P_}] Q]
set hold2 [pin_net [instance {u_core.u_irq_ctrl.irq_hold\[2\]$_DFFE_PN0P_}] Q]
set hold3 [pin_net [instance {u_core.u_irq_ctrl.irq_hold\[3\]$_DFFE_PN0P_}] Q]

# The pad is driven by a buffer of the irq register, beside it. The XOR goes between the
# register and that buffer, which keeps driving the pad's long net as released.
set pad_net [pin_net $irq_pad c2p]
set pad_buffer [[$pad_net getFirstOutput] getInst]
if {![string match sg13g2_buf* [[$pad_buffer getMaster] getName]]} { error "eco1: the irq pad is not driven by a buffer" }
set irq_q [pin_net $pad_buffer A]
if {[$irq_q getName] ne [[pin_net $irq_register Q] getName]} { error "eco1: the irq pad's buffer is not on the irq register" }
if {[sinks $irq_q] + 1 > $fanout_limit} { error "eco1: no room on [$irq_q getName]" }

set irq_point [center $irq_register]
set read_point [center $read_bit8]
proc centroid {args} {
  set x 0
  set y 0
  foreach point $args { incr x [lindex $point 0]; incr y [lindex $point 1] }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}
proc driver_point {net} { return [center [[$net getFirstOutput] getInst]] }
note "irq register at [lmap v $irq_point {expr {$v / double($dbu)}}] um, read data bit 8 at [lmap v $read_point {expr {$v / double($dbu)}}] um"

# clock leaves
# A new register joins a core_clk leaf of registers alone (no macro or slice clock pin,
# which are tapped early), with room under the fanout limit, no wiring on a held layer, and
# an arrival within 150 ps of the irq register's at the slow corner; of those, the nearest.
# Most leaves carry eight registers already, and the register file's leaves arrive about
# 135 ps before the irq register's.
set arrival_window 0.150
set irq_arrival [get_property [get_pins {u_core.u_irq_ctrl.irq$_DFF_PN0_/CLK}] arrival_max_rise]
note [format "irq register clock arrival %.3f ns (slow, max)" $irq_arrival]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set registers 1
  set arrival ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match sg13g2_sdfrbpq* [$master getName]]} { set registers 0; break }
    if {$arrival eq ""} {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  if {!$registers || $arrival eq "" || [held_wiring $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set clocks [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} continue
  lappend leaves [list $net $arrival]
}
proc leaf_for {inst {quiet 0}} {
  set best ""
  foreach entry $::leaves {
    lassign $entry net arrival
    if {[sinks $net] + 1 > $::fanout_limit} continue
    if {abs($arrival - $::irq_arrival) > $::arrival_window} continue
    set driver [$net getFirstOutput]
    set distance [distance_um [center [$driver getInst]] [center $inst]]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $arrival] }
  }
  if {$best eq "" && $quiet} { return 1e9 }
  if {$best eq ""} {
    set near {}
    foreach entry $::leaves {
      lassign $entry net arrival
      if {[sinks $net] + 1 > $::fanout_limit} continue
      set driver [$net getFirstOutput]
      lappend near [list [distance_um [center [$driver getInst]] [center $inst]] [$net getName] [sinks $net] $arrival]
    }
    foreach entry [lrange [lsort -real -index 0 $near] 0 9] { note "  near: $entry" }
    error "eco1: no core_clk register leaf for [$inst getName]"
  }
  lassign $best net distance arrival
  if {$quiet} { return $distance }
  note [format "clock %-18s on %-32s %d loads before, arrival %.3f ns, driver %.1f um away" [$inst getName] [$net getName] [sinks $net] $arrival $distance]
  return $net
}
# registers: IRQ_LOW, its applied copy and the hold tail
# A register's spare is the one nearest its logic, with a quarter of the distance to its
# clock leaf added. Gates stand nearest the pins they join, so that no spare cell of unit
# drive is left with a long net: the first placement left 28 pins over the 1.0 ns transition
# limit at slow.
set write_enable_n [tap write_irq_enable_n 1]
set load_mux [spare sg13g2_mux2_1 [centroid [driver_point $write_enable_n] [driver_point $write_bit8]] "IRQ_LOW load"]
set irq_low [spare sg13g2_sdfrbpq_1 [center $load_mux] "IRQ_LOW (u_reg_file.irq_low)"]
join_pin $irq_low CLK [leaf_for $irq_low]
set applied [spare sg13g2_sdfrbpq_1 $irq_point "applied IRQ_LOW (u_irq_ctrl.irq_low_applied)"]
join_pin $applied CLK [leaf_for $applied]
set tail [spare sg13g2_sdfrbpq_1 $irq_point "hold tail (u_irq_ctrl.irq_tail)"]
join_pin $tail CLK [leaf_for $tail]
set irq_low_q [new_net irq_low]
set applied_q [new_net irq_low_applied]
set tail_q [new_net irq_tail]
join_pin $irq_low Q $irq_low_q
join_pin $applied Q $applied_q
join_pin $tail Q $tail_q

# IRQ_LOW: written with wr_data[8] where the IRQ_ENABLE write enable is low
set gate $load_mux
join_pin $gate A0 $write_bit8
join_pin $gate A1 $irq_low_q
join_pin $gate S $write_enable_n
join_pin $gate X [new_net irq_low_d]
join_pin $irq_low D [pin_net $gate X]

# read data bit 8 at IRQ_ENABLE, bit 0 at ID
# A register read loads rd_data when rd_req is set and no symbol word arrives.
set read_load [new_net read_load]
set request_n [tap rd_req_n 1]
set symbol_valid [tap sym_rd_valid 1]
set gate [spare sg13g2_nor2_1 [centroid [driver_point $request_n] [driver_point $symbol_valid] $read_point] "rd_req and no symbol word"]
join_pin $gate A $request_n
join_pin $gate B $symbol_valid
join_pin $gate Y $read_load
set select4 [tap sel4 1]
set gate [spare sg13g2_nand2_1 [centroid [driver_point $select4] $read_point] "read of IRQ_ENABLE, inverted"]
join_pin $gate A $read_load
join_pin $gate B $select4
join_pin $gate Y [new_net read_irq_enable_n]
set inverter [spare sg13g2_inv_1 [center $gate] "read of IRQ_ENABLE"]
join_pin $inverter A [pin_net $gate Y]
join_pin $inverter Y [new_net read_irq_enable]
set gate [spare sg13g2_a21o_1 $read_point "read data bit 8"]
join_pin $gate A1 $irq_low_q
join_pin $gate A2 [pin_net $inverter Y]
join_pin $gate B1 [pin_net $read_bit8 D]
join_pin $gate X [new_net read_bit8_d]
join_pin $read_bit8 D [pin_net $gate X]

set high_zero_net [tap addr_15_2_zero 1]
set low_zero_net [tap addr_1_0_zero 1]
set gate [spare sg13g2_nand2_1 [centroid [driver_point $high_zero_net] [driver_point $low_zero_net] [center $read_bit0]] "address 0x0000, inverted"]
join_pin $gate A $high_zero_net
join_pin $gate B $low_zero_net
join_pin $gate Y [new_net select_id_n]
set inverter [spare sg13g2_inv_1 [center $gate] "address 0x0000"]
join_pin $inverter A [pin_net $gate Y]
join_pin $inverter Y [new_net select_id]
set select_id [pin_net $inverter Y]
set gate [spare sg13g2_a21o_1 [center $read_bit0] "read data bit 0"]
join_pin $gate A1 $select_id
join_pin $gate A2 $read_load
join_pin $gate B1 [pin_net $read_bit0 D]
join_pin $gate X [new_net read_bit0_d]
join_pin $read_bit0 D [pin_net $gate X]

# hold tail: set while irq is high with its count at 0
set gate [spare sg13g2_nor2_1 $irq_point "irq_hold[3:2] zero"]
join_pin $gate A $hold2
join_pin $gate B $hold3
join_pin $gate Y [new_net hold_high_zero]
set high_zero [pin_net $gate Y]
set gate [spare sg13g2_nand2_1 $irq_point "irq_hold nonzero"]
join_pin $gate A [tap hold_1_0_zero 1]
join_pin $gate B $high_zero
join_pin $gate Y [new_net hold_nonzero]
set hold_nonzero [pin_net $gate Y]
set gate [spare sg13g2_nor2_1 $irq_point "hold tail next"]
join_pin $gate A [tap irq_n 1]
join_pin $gate B $hold_nonzero
join_pin $gate Y [new_net irq_tail_d]
set tail_next [pin_net $gate Y]
join_pin $tail D $tail_next
set inverter [spare sg13g2_inv_1 $irq_point "hold tail inverted"]
join_pin $inverter A $tail_q
join_pin $inverter Y [new_net irq_tail_n]

# irq stays high for the tail cycle
set gate [spare sg13g2_a21o_1 $irq_point "irq next"]
join_pin $gate A1 $tail_next
join_pin $gate A2 [pin_net $inverter Y]
join_pin $gate B1 $irq_next
join_pin $gate X [new_net irq_d]
join_pin $irq_register D [pin_net $gate X]

# IRQ_LOW applied while irq is low now and at the next edge
set gate [spare sg13g2_nor2_1 $irq_point "irq idle"]
join_pin $gate A $irq_q
join_pin $gate B $irq_next
join_pin $gate Y [new_net irq_idle]
set idle [pin_net $gate Y]
set gate [spare sg13g2_mux2_1 $irq_point "applied IRQ_LOW load"]
set applied_mux $gate
join_pin $gate A0 $applied_q
join_pin $gate A1 $irq_low_q
join_pin $gate S $idle
join_pin $gate X [new_net irq_low_applied_d]
join_pin $applied D [pin_net $gate X]

# pin level
set gate [spare sg13g2_xor2_1 [center $pad_buffer] "irq pin"]
join_pin $gate A $irq_q
join_pin $gate B $applied_q
join_pin $gate X [new_net irq_pin]
join_pin $pad_buffer A [pin_net $gate X]

# IRQ_LOW crosses from the register file to irq_ctrl, about 1.2 mm, so it reaches the
# applied level's mux through spare buffers, one for every 400 um or so.
set from [center $irq_low]
set to [center $applied_mux]
set hops [expr {int([distance_um $from $to] / 400)}]
set net $irq_low_q
for {set hop 1} {$hop <= $hops} {incr hop} {
  set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $hop / ($hops + 1)}] \
    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $hop / ($hops + 1)}]]
  set buffer [spare sg13g2_buf_2 $point "IRQ_LOW repeater $hop of $hops"]
  join_pin $buffer A $net
  set net [new_net irq_low_relay$hop]
  join_pin $buffer X $net
}
join_pin $applied_mux A1 $net


# resets
# The core reset's buffer tree, traced back from the irq register's RESET_B: the new registers
# join its nearest leaf with room and no held wiring.
set root [pin_net $irq_register RESET_B]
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
  dict for {name net} $::reset_leaves {
    if {[sinks $net] + 1 > $::fanout_limit || [held_wiring $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance [distance_um [center [$driver getInst]] [center $inst]]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "eco1: no reset leaf with room for [$inst getName]" }
  note [format "reset %-18s on %-12s %d loads before, driver %.1f um away" [$inst getName] [[lindex $best 0] getName] [sinks [lindex $best 0]] [lindex $best 1]]
  return [lindex $best 0]
}
foreach inst [list $irq_low $applied $tail] {
  join_pin $inst RESET_B [reset_for $inst]
}

# Scan input and scan enable stay on their tie nets, so the new registers are off the chains.
foreach inst [list $irq_low $applied $tail] {
  foreach pin {SCD SCE} {
    if {![string match spare*_tie*_lo [[pin_net $inst $pin] getName]]} { error "eco1: [$inst getName]/$pin is not tied" }
  }
}

# changed nets
note "changed and new nets: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[held_wiring $net]} { error "eco1: changed net $name has wiring on a held layer" }
  if {[sinks $net] > $fanout_limit} { error "eco1: $name has [sinks $net] loads" }
  note "  $name: [sinks $net] loads"
}
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare*_tie*_lo [[$iterm getNet] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      error "eco1: $name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
write_db $::env(RESULTS_DIR)/5_eco1_netlist.odb

# routing
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco1_route.tcl
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
