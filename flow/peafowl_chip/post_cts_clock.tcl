# Tap balance and macro clock pins
# Arrivals here are late ones at the slow corner with propagated clocks and placement
# parasitics. The slice's own insertion comes from its slow Liberty view.
set block [ord::get_db_block]
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/clock_beside.tcl

proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set out [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [llength $out] == 1 &&
        [llength [get_nets -quiet -of_objects $out]] == 1} {
      lappend sinks {*}[clock_sinks [get_nets -of_objects $out]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc clock_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $input
  return $inst
}

# leaf buffers far from their loads
# The tree builder can leave a leaf buffer far from the registers that it drives: in run f
# the buffer of one spi_sclk leaf stood 800 um south of its five registers, across the slice
# row, and their clock pins saw 198 ps at the typical corner (limit 150 ps). A leaf buffer
# that stands more than 150 um outside the box of its loads moves onto the load nearest their
# centre, so that the long wire is on its input, driven by the stronger buffer above it; the
# flow's detailed placement then legalizes it.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} { set leaf 0; break }
    lappend loads [$inst getLocation]
  }
  if {!$leaf || $driver eq "" || [llength $loads] == 0} continue
  # the tree builder's own leaf buffers only
  if {![string match clkbuf_* [$driver getName]] || [$driver isFixed]} continue
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  lassign [$driver getLocation] bx by
  set outside [expr {max(0, $x0 - $bx, $bx - $x1) + max(0, $y0 - $by, $by - $y1)}]
  if {$outside <= 150 * [$block getDbUnitsPerMicron]} continue
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set best ""
  set best_distance ""
  foreach load $loads {
    lassign $load lx ly
    set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
    if {$best eq "" || $distance < $best_distance} { set best $load; set best_distance $distance }
  }
  $driver setLocation {*}$best
  puts [format "leaf buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f), %d loads" [$driver getName] \
    [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [expr {[lindex $best 0] / 1000.0}] [expr {[lindex $best 1] / 1000.0}] [llength $loads]]
  incr moved_leaves
}
puts "leaf buffers moved to their loads: $moved_leaves"

# registers on branch nets
# The tree builder can also hang a register directly on a branch net, beside the buffers
# that the net drives, far from that net's driver: in clean run a (commit 22419d7) one
# register of u_symbols sat 718 um from the level-4 buffer whose net it shared with six
# buffers, and its clock pin saw 177 ps at the typical corner (limit 150 ps); run r had one
# 521 um away. A register on such a net more than 150 um from the driver moves to the net of
# the nearest leaf buffer below that net with fewer than eight loads, where it gets the same
# arrival as the registers beside it. Where every leaf below is full, it gets a buf_8 of its
# own beside it, so that the long wire is on that buffer's input.
proc clock_drives {inst} {
  # the net that a buffer drives, or "" for a dummy load
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}
proc clock_leaf_nets {net} {
  # leaf nets below a clock net: nets that drive no further buffer
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [clock_drives $inst]
    if {$out eq ""} continue
    set below 1
    lappend leaves {*}[clock_leaf_nets $out]
  }
  if {!$below} { return [list $net] }
  return $leaves
}
set moved_registers 0
set branch_dbu [$block getDbUnitsPerMicron]
set branch_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      if {[clock_drives $inst] ne ""} { incr buffers }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} { lappend registers $iterm }
  }
  if {$driver eq "" || $buffers == 0 || [llength $registers] == 0} continue
  if {![string match clkbuf_* [$driver getName]]} continue
  lassign [$driver getLocation] bx by
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] rx ry
    if {abs($rx - $bx) + abs($ry - $by) <= 150 * $branch_dbu} continue
    set best ""
    set best_distance ""
    foreach leaf [clock_leaf_nets $net] {
      set loads 0
      set leaf_driver ""
      foreach load [$leaf getITerms] {
        if {[$load isOutputSignal]} { set leaf_driver [$load getInst] } else { incr loads }
      }
      if {$loads >= 8 || $leaf_driver eq ""} continue
      lassign [$leaf_driver getLocation] lx ly
      set distance [expr {abs($rx - $lx) + abs($ry - $ly)}]
      if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} {
      set name clk_branch_$branch_buffers
      clock_buffer $name sg13g2_buf_8 $rx $ry $net $iterm
      incr branch_buffers
      puts [format "register %s on %s (%.0f um from its driver) gets %s: no leaf below has room" \
        [[$iterm getInst] getName] [$net getName] [expr {(abs($rx - $bx) + abs($ry - $by)) / double($branch_dbu)}] $name]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "register %s moved from %s (%.0f um from its driver) to %s (%.0f um)" \
      [[$iterm getInst] getName] [$net getName] [expr {(abs($rx - $bx) + abs($ry - $by)) / double($branch_dbu)}] \
      [$best getName] [expr {$best_distance / double($branch_dbu)}]]
    incr moved_registers
  }
}
puts "registers moved from branch nets to leaves: $moved_registers, given a buffer: $branch_buffers"

# tap arrivals
set taps {clk_ne clk_nw clk_se clk_sw}
estimate_parasitics -placement
set tap_sinks {}
set tap_mean {}
foreach tap $taps {
  dict set tap_sinks $tap [clock_sinks [get_nets ${tap}_clk]]
  dict set tap_mean $tap [clock_mean [dict get $tap_sinks $tap]]
  puts [format "tap %s: %d registers, mean arrival %.3f ns" $tap [llength [dict get $tap_sinks $tap]] [dict get $tap_mean $tap]]
}

# slice insertion from its slow view
set slice_insertion ""
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  if {![string match *search_slice* [file tail $lib]]} continue
  set text [read [set handle [open $lib]]]
  close $handle
  regexp {max_clock_tree_path;.*?values\s*\(\s*"([0-9.]+)"} $text -> slice_insertion
}
if {$slice_insertion eq ""} {
  error "no max_clock_tree_path in the slice's slow view"
}
set line_arrival [tcl::mathfunc::max {*}[lmap pin {u_core.u_slice0/clk u_core.u_slice1/clk} {
  get_property [get_pins $pin] arrival_max_rise }]]
set target [expr {max([tcl::mathfunc::max {*}[dict values $tap_mean]], $line_arrival + $slice_insertion)}]
puts [format "slice clocks %.3f ns, slice insertion %.3f ns, register target %.3f ns" \
  $line_arrival $slice_insertion $target]

# delay ahead of the taps
# buf_4 cells right at a tap's input add a fixed step, measured once on the first tap that
# needs it. Delay cells would vary more across corners.
set step 0.0
foreach tap $taps {
  set short [expr {$target - [dict get $tap_mean $tap]}]
  if {$short < 0.05} continue
  set inst [$block findInst $tap]
  lassign [$inst getLocation] x y
  set first 0
  if {$step == 0.0} {
    clock_buffer ${tap}_delay0 sg13g2_buf_4 $x $y [[$inst findITerm A] getNet] [$inst findITerm A]
    estimate_parasitics -placement
    set step [expr {[clock_mean [dict get $tap_sinks $tap]] - [dict get $tap_mean $tap]}]
    puts [format "delay step %.3f ns" $step]
    set first 1
  }
  for {set k $first} {$k < round($short / $step)} {incr k} {
    clock_buffer ${tap}_delay$k sg13g2_buf_4 $x $y [[$inst findITerm A] getNet] [$inst findITerm A]
  }
}
estimate_parasitics -placement
set registers {}
foreach tap $taps {
  puts [format "tap %s balanced: mean arrival %.3f ns" $tap [clock_mean [dict get $tap_sinks $tap]]]
  lappend registers {*}[dict get $tap_sinks $tap]
}
set register_mean [clock_mean $registers]

# SRAM clock pins on the register tree
# Each pin left open gets two buf_8 cells: one beside the pin, which drives it over the
# keep-out alone, and one that feeds it from the buffered clock net whose arrival comes
# closest to the pin's target. The feed stands beside that net's driver and takes the long
# wire itself, so the tree net it taps stays as fast as it was, and the pin sees the edge of
# a buffer beside it. A second pass corrects the guess by what the first one missed. Nets
# with eight loads are skipped (the fanout limit).
proc clock_candidates {} {
  set found {}
  foreach net [get_nets -hierarchical *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] >= 8} continue
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
    if {[lsearch [get_property [get_property $driver clocks] name] core_clk] < 0} continue
    # the slices' line carries no other load (clock_trunk.tcl)
    if {[regexp {^clk_(slices|half[01]|slice[01])_clk$} [[sta::sta_to_db_net $net] getName]]} continue
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend found [list [get_property $driver arrival_max_rise] $x $y [sta::sta_to_db_net $net]]
  }
  return $found
}

proc clock_pick {candidates x y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach candidate $candidates {
    lassign $candidate arrival cx cy net
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    set guess [expr {$arrival + 0.2 + 0.00025 * $distance}]
    set cost [expr {abs($guess - $target) + 0.0001 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $guess $cx $cy] }
  }
  return [lrange $best 1 end]
}

# An SRAM leads the registers that feed it, not the average register: those of u_map1 sit
# on a tap whose delay line came out faster once extracted, and a lead over the mean of all
# registers left it 0.09 ns. The slice leads by its own insertion.
set sram_lead 0.3
set macro_target {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK clk} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} continue
    if {[[$inst getMaster] getName] eq "search_slice"} {
      dict set macro_target [$inst getName]/$pin_name [expr {$register_mean - $slice_insertion}]
      continue
    }
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    set feeding {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} { lappend feeding $start }
    }
    if {[llength $feeding] == 0} {
      error "[$inst getName]: no register feeds it"
    }
    set mean [clock_mean $feeding]
    puts [format "%s: %d registers feed it, mean arrival %.3f ns" [$inst getName] [llength $feeding] $mean]
    dict set macro_target [$inst getName]/$pin_name [expr {$mean - $sram_lead}]
  }
}
# test inputs of the clock muxes
# In test mode the smp_clk and spi_sclk registers run on core_clk through their muxes and
# then through those clocks' own trees. A mux hung on a quadrant tap like a register puts
# them a whole tree behind the others: 3.519 ns at slow in run ab, against a register
# insertion of 2.755 ns and an SRAM pin at 2.342 ns. Each mux's test input is fed like an
# SRAM pin instead, at the register mean less the delay from the mux to its registers, which
# the functional clock's tree below the mux gives, since both inputs share that tree.
set test_muxes {u_core.u_clock_reset.u_smp_clk_mux.u_mux u_core.u_clock_reset.u_spi_sclk_mux.u_mux}
set test_below {}
foreach mux $test_muxes {
  set below_sinks [clock_sinks [get_nets -of_objects [get_pins $mux/X]]]
  if {[llength $below_sinks] == 0} {
    error "$mux: no registers below it"
  }
  set below [expr {[clock_mean $below_sinks] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  [[$block findInst $mux] findITerm A1] disconnect
  dict set macro_target $mux/A1 [expr {$register_mean - $below}]
  dict set test_below $mux/A1 $below
  puts [format "%s: %d registers, %.3f ns below its inputs" $mux [llength $below_sinks] $below]
}

set candidates [clock_candidates]
set hooked {}
set index 0
dict for {name target} $macro_target {
  lassign [split $name /] inst_name pin_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  if {[$pin getNet] ne "NULL"} continue
  set box [$pin getBBox]
  lassign [clock_pick $candidates [$box xCenter] [$box yCenter] $target] net guess x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_macro$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clk_macro${index}_clk]
  $feed_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $feed_net
  if {[[[$block findInst $inst_name] getMaster] isBlock]} {
    clock_pin_buffer clk_pin$index sg13g2_buf_8 $pin $feed_net
  } else {
    # a mux input: the pin buffer stands on the mux, and detailed placement moves it aside
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_pin$index]
    $pin_buffer setLocation {*}[[$block findInst $inst_name] getLocation]
    $pin_buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clk_pin${index}_clk]
    $pin_net setSigType CLOCK
    $pin connect $pin_net
    [$pin_buffer findITerm X] connect $pin_net
    [$pin_buffer findITerm A] connect $feed_net
  }
  dict set hooked $name $buffer
  puts [format "%s on %s, target %.3f ns, guess %.3f" $name [$net getName] $target $guess]
  incr index
}
estimate_parasitics -placement
dict for {name buffer} $hooked {
  set miss [expr {[get_property [get_pins $name] arrival_max_rise] - [dict get $macro_target $name]}]
  if {abs($miss) < 0.08} continue
  set input [$buffer findITerm A]
  lassign [split $name /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lassign [clock_pick $candidates [$box xCenter] [$box yCenter] [expr {[dict get $macro_target $name] - $miss}]] net guess x y
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  puts [format "%s missed by %+.3f ns, now on %s" $name $miss [$net getName]]
}

# clock nets over the fanout limit
# The tree builder leaves the roots of the smp_clk and spi_sclk trees, under their test-mode
# muxes, with 16 loads, past the Liberty limit of 8. Each such net gets one buf_8 per eight of
# its loads, sorted by position and placed at their centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
  set loads [lsort -index 0 -integer $loads]
  for {set start 0} {$start < [llength $loads]} {incr start 8} {
    set group [lrange $loads $start [expr {$start + 7}]]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set name clk_split$split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_clk]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr split
  }
  puts "[$net getName]: [llength $loads] loads split under [expr {([llength $loads] + 7) / 8}] buffers"
}
global_connect
estimate_parasitics -placement

# report
set spread_low 1e9
set spread_high -1e9
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  set spread_low [expr {min($spread_low, $arrival)}]
  set spread_high [expr {max($spread_high, $arrival)}]
}
dict for {name target} $macro_target {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set sink $arrival
  if {[string match *slice* $name]} {
    set sink [expr {$arrival + $slice_insertion}]
  } elseif {[dict exists $test_below $name]} {
    set sink [expr {$arrival + [dict get $test_below $name]}]
  }
  set spread_low [expr {min($spread_low, $sink)}]
  set spread_high [expr {max($spread_high, $sink)}]
  puts [format "macro clock %s: pin %.3f ns (target %.3f), sinks %.3f ns" $name $arrival $target $sink]
}
puts [format "core_clk flat: register mean %.3f ns, insertion %.3f ns, skew %.3f ns" \
  $register_mean $spread_high [expr {$spread_high - $spread_low}]]
