# Clock balance of the macro clock pins on the routed top, sourced by eco_timing.tcl
# The requirements hold the core clock's skew to 0.6 ns over every sink, SRAM clock pins and
# the slices' registers included. The tree step aims each SRAM 0.3 ns ahead of the registers
# that feed it and each slice by its own insertion, on placement parasitics; after routing,
# at maximum RC, a slice's registers can come out later than the top's and an SRAM earlier,
# which together broke the limit. Here, on the routed parasitics (slow corner, late
# arrivals), each slice is moved to centre its registers on the top's, and an SRAM is moved
# only where it falls outside the window that the other sinks leave, to the edge of that
# window nearest its aim. The hold repair that follows covers the SRAM inputs again.
# Reads: the design, loaded with its parasitics. Sets ::eco_clock_nets, the nets whose
# wires must go.

set eco_skew_limit 0.6
# Part of the limit kept back for what this estimate doesn't see: the new wires, and the
# difference between late arrivals here and the midpoint of early and late in the flat check.
set eco_skew_margin 0.12
set eco_sram_lead 0.3
# A pin within this of its target stays where it is.
set eco_clock_tolerance 0.06
set ::eco_clock_nets {}

proc eco_clock_late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "eco_clock: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {$value - [eco_clock_excess_at $pin]}]
}

proc eco_clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

# Detoured clock nets
# A clock net can be routed far around a blocked channel: one leaf net of 400 um between its
# pins took 3.3 mm around a slice into the gap between the slices, 0.46 ns late with a
# 0.88 ns slew. Such a net loses its wires and its non-default rule, to be routed again
# with the changed nets. The SRAMs and slices below it are read as they would be with the
# estimated wire (0.25 ns a millimetre between its pins).
set eco_detour_limit 0.1
set ::eco_clock_excess {}
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
foreach db_net [$eco_block getNets] {
  if {[$db_net getSigType] ne "CLOCK" || [$db_net getWire] eq "NULL"} continue
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  # the long wires to the macro clock pins are placed on purpose and moved below
  set to_block 0
  foreach iterm [$db_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set to_block 1 }
  }
  if {$to_block} continue
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set start [get_property $driver_pin arrival_max_rise]
  if {![string is double -strict $start] || abs($start) > 1e6} continue
  set box [[$driver getInst] getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set excess 0.0
  set detoured 0
  foreach iterm [$db_net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set end [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $end] || abs($end) > 1e6} continue
    set box [[$iterm getInst] getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    set estimate [expr {0.02 + 0.00025 * (abs($lx - $dx) + abs($ly - $dy)) / double($eco_dbu)}]
    if {$end - $start - $estimate > $eco_detour_limit} {
      dict set ::eco_clock_excess $name [expr {$end - $start - $estimate}]
      set excess [expr {max($excess, $end - $start - $estimate)}]
      set detoured 1
    }
  }
  if {$detoured} {
    puts [format "eco_clock: %s detoured, loads up to %.3f ns late" [$db_net getName] $excess]
    $db_net setNonDefaultRule NULL
    lappend ::eco_clock_nets $db_net
  }
}

# the excess of the detoured nets on a pin's clock path
set ::eco_clock_upstream {}
proc eco_clock_excess_at {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::eco_clock_upstream $key]} { return [dict get $::eco_clock_upstream $key] }
  set total 0.0
  if {[dict exists $::eco_clock_excess $key]} { set total [dict get $::eco_clock_excess $key] }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      if {[llength $inputs] == 1} {
        set total [expr {$total + [eco_clock_excess_at $inputs]}]
      }
    }
  }
  dict set ::eco_clock_upstream $key $total
  return $total
}

# the slice's register latency range from its slow view
set eco_slice_min ""
set eco_slice_max ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  if {![string match *search_slice* [file tail $lib]]} continue
  set text [read [set handle [open $lib]]]
  close $handle
  regexp {min_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)"} $text -> eco_slice_min
  regexp {max_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)"} $text -> eco_slice_max
}
if {$eco_slice_min eq "" || $eco_slice_max eq ""} {
  error "eco_clock: no min_clock_tree_path and max_clock_tree_path in the slice's slow view"
}

# sinks
set eco_top {}
set eco_rerouted_sinks 0
set eco_srams {}
set eco_slices {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[eco_clock_names $pin] ne "core_clk"} continue
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $ref] || $ref eq "search_slice"} continue
  # Below a detoured net the input slew slows the next buffers too, so those registers are
  # left out of the bounds: the tree step had them balanced, and their net is routed again.
  if {[eco_clock_excess_at $pin] > 0.0} {
    incr eco_rerouted_sinks
    continue
  }
  lappend eco_top [eco_clock_late $pin]
}
foreach inst [$eco_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  foreach pin_name {A_CLK B_CLK clk} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set name [$inst getName]/$pin_name
    if {$master eq "search_slice"} {
      dict set eco_slices $name [eco_clock_late [get_pins $name]]
    } elseif {[string match RM_IHPSG13_* $master]} {
      dict set eco_srams $name [eco_clock_late [get_pins $name]]
    }
  }
}
if {[llength $eco_top] == 0 || [dict size $eco_slices] != 2 || [dict size $eco_srams] != 6} {
  error "eco_clock: found [llength $eco_top] registers, [dict size $eco_slices] slice and [dict size $eco_srams] SRAM clock pins"
}
# Test mode: the smp_clk and spi_sclk registers run on core_clk through the clock muxes, and
# the requirement's window holds them there too (shift and capture in the flat check). After
# the tree step moved a spi_sclk leaf buffer onto its registers (run g), those registers were
# the latest sinks in test mode, 0.615 ns after an SRAM clock pin at slow, while this step
# saw only the functional window. Their test-mode arrivals now bound the window as well.
set_case_analysis 1 [get_ports test_mode]
set eco_test_sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[eco_clock_names $pin] ne "core_clk"} continue
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $ref] || $ref eq "search_slice"} continue
  if {[eco_clock_excess_at $pin] > 0.0} continue
  lappend eco_top [eco_clock_late $pin]
  incr eco_test_sinks
}
set_case_analysis 0 [get_ports test_mode]
puts "eco_clock: $eco_test_sinks registers on core_clk in test mode added to the window"
set top_min [tcl::mathfunc::min {*}$eco_top]
set top_max [tcl::mathfunc::max {*}$eco_top]
puts [format "eco_clock: %d top registers %.3f to %.3f ns (%d below detoured nets left out); slice registers %.3f to %.3f ns after its pin" \
  [llength $eco_top] $top_min $top_max $eco_rerouted_sinks $eco_slice_min $eco_slice_max]

# targets
# The slices stay as they are while their registers lie inside the top's and their pins are
# within 10 ps of each other. Resizing the buffers on their line reroutes its nets, and the
# new wires of the two branches came out 41 ps apart at slow in run q (9 ps in the ECO's
# estimate), against the 20 ps that one timing view for both allows.
set eco_slice_spread 0.010
set pins [dict values $eco_slices]
set slices_kept [expr {abs([lindex $pins 0] - [lindex $pins 1]) <= $eco_slice_spread}]
dict for {name arrival} $eco_slices {
  if {$arrival + $eco_slice_min < $top_min || $arrival + $eco_slice_max > $top_max} { set slices_kept 0 }
}
set eco_target {}
set lo $top_min
set hi $top_max
dict for {name arrival} $eco_slices {
  set aim [expr {($top_min + $top_max) / 2 - ($eco_slice_min + $eco_slice_max) / 2}]
  set at $arrival
  if {!$slices_kept && abs($arrival - $aim) > $eco_clock_tolerance} {
    dict set eco_target $name $aim
    set at $aim
  }
  puts [format "eco_clock: %s at %.3f ns, registers %.3f to %.3f ns, aim %.3f ns%s" $name $arrival \
    [expr {$arrival + $eco_slice_min}] [expr {$arrival + $eco_slice_max}] $aim [expr {$slices_kept ? ", kept" : ""}]]
  set lo [expr {min($lo, $at + $eco_slice_min)}]
  set hi [expr {max($hi, $at + $eco_slice_max)}]
}
set window_lo [expr {$hi - $eco_skew_limit + $eco_skew_margin}]
set window_hi [expr {$lo + $eco_skew_limit - $eco_skew_margin}]
puts [format "eco_clock: other sinks %.3f to %.3f ns, SRAM window %.3f to %.3f ns" $lo $hi $window_lo $window_hi]
dict for {name arrival} $eco_srams {
  set inputs [get_pins -of_objects [get_cells [lindex [split $name /] 0]] -filter "direction==input"]
  set feeding {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} { lappend feeding [eco_clock_late $start] }
  }
  if {[llength $feeding] == 0} { error "eco_clock: no register feeds $name" }
  set sum 0.0
  foreach value $feeding { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $feeding]}]
  set aim [expr {min(max($mean - $eco_sram_lead, $window_lo), $window_hi)}]
  set state kept
  if {$arrival < $window_lo - 0.02 || $arrival > $window_hi + 0.02} {
    dict set eco_target $name $aim
    set state moved
  }
  puts [format "eco_clock: %s at %.3f ns, its registers' mean %.3f ns, aim %.3f ns, %s" $name $arrival $mean $aim $state]
}

# trims
# The clock-tree step drives every macro clock pin from a buffer beside it, fed by a buffer
# beside a tree net's driver (the slices share one feed midway between them). Here those
# buffers may only change size, so that no clock wire gets longer: each size is tried in
# place on the routed parasitics and the one nearest the aim is kept.
set eco_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc eco_clock_driver {name} {
  lassign [split $name /] inst_name pin_name
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco_clock: $name has no driver"
}

proc eco_clock_feed {buffer} {
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco_clock: [$buffer getName] has no feed"
}

# Tries every size of each buffer in turn and keeps the combination with the least cost, a
# Tcl expression of the arrivals at the pins (a list, in pin order).
proc eco_clock_trim {buffers pins cost} {
  set masters [lmap buffer $buffers { [$buffer getMaster] getName }]
  set combinations {{}}
  foreach buffer $buffers {
    set grown {}
    foreach combination $combinations {
      foreach size $::eco_sizes { lappend grown [concat $combination [list $size]] }
    }
    set combinations $grown
  }
  set best ""
  foreach combination $combinations {
    foreach buffer $buffers size $combination { $buffer swapMaster [[ord::get_db] findMaster $size] }
    set arrivals [lmap pin $pins { eco_clock_late [get_pins $pin] }]
    set value [apply [list arrivals [list expr $cost]] $arrivals]
    if {$best eq "" || $value < [lindex $best 0]} { set best [list $value $combination $arrivals] }
  }
  lassign $best value combination arrivals
  foreach buffer $buffers size $combination master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    if {$size ne $master} {
      puts "eco_clock: [$buffer getName] $master to $size"
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { lappend ::eco_clock_nets [$iterm getNet] }
      }
    }
  }
  return $arrivals
}

# The slices: the shared feed takes their mean to the aim, and the buffers halfway along
# the two branches keep the pins within 20 ps of each other, as one timing view serves both.
# The buffers beside the pins keep their size: resizing one there in clean run d gave its
# slice a 0.126 ns edge at slow against the 0.069 ns that the views are written at, and the
# pins drifted 28 ps apart at fast.
set slice_pins [lsort [dict keys $eco_slices]]
set slice_buffers [lmap name $slice_pins { eco_clock_feed [eco_clock_driver $name] }]
set slice_feed [eco_clock_feed [lindex $slice_buffers 0]]
if {$slice_feed ne [eco_clock_feed [lindex $slice_buffers 1]]} {
  error "eco_clock: the slices have no common feed"
}
if {!$slices_kept} {
  set slice_aim [expr {($top_min + $top_max) / 2 - ($eco_slice_min + $eco_slice_max) / 2}]
  set cost [string map [list AIM $slice_aim] \
    {abs(([lindex $arrivals 0] + [lindex $arrivals 1]) / 2 - AIM) + 4 * abs([lindex $arrivals 0] - [lindex $arrivals 1])}]
  set arrivals [eco_clock_trim [list $slice_feed {*}$slice_buffers] $slice_pins $cost]
  puts [format "eco_clock: slices at %.3f and %.3f ns, aim %.3f ns" {*}$arrivals $slice_aim]
}

# the SRAMs outside their window
# Their buffers change size only. A delay cell as the feed (tried in run aa) took u_sym's pin
# from 2.409 to 2.928 ns, past its aim of 2.788 ns, and left its data input A_DIN[0] 0.098 ns
# short of hold at slow in the flat check after the last reroute.
set trimmed 0
dict for {name target} $eco_target {
  if {[dict exists $eco_slices $name]} continue
  set buffer [eco_clock_driver $name]
  set cost [string map [list AIM $target] {abs([lindex $arrivals 0] - AIM)}]
  set arrivals [eco_clock_trim [list $buffer [eco_clock_feed $buffer]] [list $name] $cost]
  puts [format "eco_clock: %s at %.3f ns, aim %.3f ns" $name [lindex $arrivals 0] $target]
  incr trimmed
}
puts "eco_clock: $trimmed SRAM clock pins trimmed"
