# Slew repair on the extraction: sourced by eco_timing.tcl ahead of the timing repair on the
# SPEF of the routed input, and by eco_close.tcl in each round after a reroute, on an
# extraction made in the session (in the ECO and in the setup fix).
# The resizer's own wire estimates miss what the extraction at maximum RC sees on the top's
# long nets: a net around the slice row read 0.18 pF on placement estimates and 0.40 pF in
# sign-off's SPEF (net10558 of run f, 1.35 ns at its loads against the 1.0 ns limit), and
# about 150 core pins stayed over the limit after repair_design on those estimates. Here
# every net is judged by the parasitics loaded: the driver of a net whose worst pin is over
# the aim moves up to a size of at least three times its drive, or, where the library has
# none (the scan flops stop at _2) or the driver is a slice or an input pad, gets a buf_8 at
# its output. A buffer already at its largest size gets a buf_8 halfway to the centre of its
# loads instead, once a net. The nets keep their wires' parasitics across a resize, so the check is repeated until nothing
# is over the aim or a round changes nothing; a buffered net is not judged again, since its
# wire stays with the driver's side until it is rerouted.
# The outputs of the macros are judged for capacitance too: an SRAM output may drive at most
# 64 fF at slow (its Liberty's max_capacitance), and in run h two data outputs of u_sym drove
# 69.6 and 65.3 fF at sign-off to registers placed away from the macro, which the repair on
# wire estimates left alone. A macro output whose net is over 85% of the limit that the timer
# reports for that pin gets a buf_8 at the pin, which then drives the wire.
# Reads: the design with its parasitics. Writes nothing; the changed cells show in the
# caller's signature of each instance, and their nets are rerouted with the rest.

# aim: 15% under sign-off's 1.0 ns, for the reroute and for what the buffer's own short net
# adds; at a macro's pin 15% under the SRAMs' own Liberty limit (0.5952 ns at slow), the
# lowest of the macros', which an SRAM address pin missed by 4 ps in run g
set eco_slew_aim 0.85
set eco_slew_macro_aim 0.5
# The buffer beside each slice input must give the edge that the slice's views were written
# at, within 20 ps (make clock-tree), and its own edge follows the one at its input: in clean
# run l a 0.563 ns edge from a scan flop on a long net gave 0.082 ns at a slice pin against the
# views' 0.060 ns. The nets into those buffers therefore aim at 0.25 ns.
set eco_slew_slice_input_aim 0.25
set eco_slew_rounds 4
set eco_cap_aim 0.85

proc eco_slew_sizes {master_name} {
  # larger sizes of the same cell in the library, smallest first
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master_name -> base size]} { return {} }
  set sizes {}
  foreach master [get_lib_cells -quiet */${base}_*] {
    set name [get_name $master]
    if {![regexp "^${base}_(\[0-9\]+)$" $name -> other]} continue
    if {$other > $size && ![get_property $master dont_use]} { lappend sizes [list $other $name] }
  }
  return [lsort -integer -index 0 -unique $sizes]
}

proc eco_slew_worst {} {
  # nets whose worst pin is over the aim, with their driver pin
  set over {}
  foreach pin [get_pins -quiet -filter "direction==output" */*] {
    # A buffered net's wire parasitics stay with the driver's side, so it is not judged again.
    if {[dict exists $::eco_slew_buffered_pins [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    # the pad pins' nets carry the board's load, which no core cell changes
    if {[llength [get_ports -quiet -of_objects $net]] > 0} continue
    set worst 0.0
    set excess 0.0
    foreach other [get_pins -quiet -of_objects $net] {
      set slew [get_property $other slew_max]
      if {$slew eq ""} continue
      set aim $::eco_slew_aim
      if {[get_property $other direction] eq "input"} {
        set load [get_cells -of_objects $other]
        if {[[[sta::sta_to_db_inst $load] getMaster] isBlock]} {
          set aim $::eco_slew_macro_aim
        } elseif {[string match slice_in_* [get_full_name $load]]} {
          set aim $::eco_slew_slice_input_aim
        }
      }
      if {$slew - $aim > $excess} { set excess [expr {$slew - $aim}]; set worst $slew }
    }
    if {$excess > 0} { lappend over [list $pin $net $worst] }
  }
  return $over
}

proc eco_cap_limit {net} {
  # the timer's capacitance limit and load of a net's driver, in pF, or {} where it has no limit
  sta::redirect_string_begin
  report_check_types -max_capacitance -net [get_full_name $net] -verbose -digits 5
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} { return {} }
  if {![regexp {\nmax capacitance\s+(-?[0-9.]+)\s*\ncapacitance\s+(-?[0-9.]+)\s*\n} $text -> limit load]} {
    error "eco_slew: unparsed capacitance report of [get_full_name $net]: $text"
  }
  return [list $limit $load]
}

proc eco_cap_over {} {
  # nets driven by a macro's output over the aim share of their pin's capacitance limit
  set over {}
  foreach db_inst [[ord::get_db_block] getInsts] {
    if {![[$db_inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -filter "direction==output" [$db_inst getName]/*] {
      if {[dict exists $::eco_slew_buffered_pins [get_full_name $pin]]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      if {[llength [get_ports -quiet -of_objects $net]] > 0} continue
      set check [eco_cap_limit $net]
      if {$check eq ""} continue
      lassign $check limit load
      if {$load > $::eco_cap_aim * $limit} {
        lappend over [list $pin $net [format "%.1f fF (limit %.1f fF)" [expr {$load * 1e3}] [expr {$limit * 1e3}]]]
      }
    }
  }
  return $over
}

# The test_mode tree and the scan paths are constants with test_mode at 0; sign-off's shift
# and capture modes time them, so they are judged with test_mode free.
unset_case_analysis [get_ports test_mode]
set eco_slew_block [ord::get_db_block]
# one Liberty cell of the buffer, of whichever corner comes first
set eco_slew_buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
# the first pass, ahead of the timing repair, is 0; the rounds after the reroutes count on
# from there (the setup fix starts them at 10)
if {[info exists ::eco_slew_pass]} { incr ::eco_slew_pass } else { set ::eco_slew_pass 0 }
set eco_slew_resized 0
set eco_slew_buffered 0
set eco_slew_left {}
set ::eco_slew_buffered_pins {}
set ::eco_slew_split {}
for {set round 0} {$round < $eco_slew_rounds} {incr round} {
  set over [lmap item [eco_slew_worst] {
    lassign $item pin net worst
    list $pin $net [format "%.3f ns" $worst]
  }]
  set over_cap [eco_cap_over]
  puts "eco_slew: round $round, [llength $over] nets over $eco_slew_aim ns ($eco_slew_macro_aim ns at macro pins),\
    [llength $over_cap] macro outputs over [expr {round($eco_cap_aim * 100)}]% of their capacitance limit"
  lappend over {*}$over_cap
  if {[llength $over] == 0} break
  set changed 0
  set eco_slew_left {}
  foreach item $over {
    lassign $item pin net worst
    set inst [get_cells -of_objects $pin]
    set db_inst [sta::sta_to_db_inst $inst]
    set dbu [$eco_slew_block getDbUnitsPerMicron]
    if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
      # a slice's output: a buf_8 at the pin takes the wire
      set box [[$db_inst findITerm [get_property $pin lib_pin_name]] getBBox]
      set name eco_slew_buf${::eco_slew_pass}_$eco_slew_buffered
      insert_buffer -net $net -buffer_cell $eco_slew_buffer -buffer_name $name \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      dict set ::eco_slew_buffered_pins [get_full_name $pin] 1
      puts [format "eco_slew: %s %s, %s gets %s" [get_full_name $net] $worst [get_full_name $pin] $name]
      incr eco_slew_buffered
      incr changed
      continue
    }
    if {$db_inst ne "NULL" && [string match PAD* [[$db_inst getMaster] getType]]} {
      # An input pad's output into the core: a buf_8 at the pin takes the wire, and placement
      # moves it to the nearest row. With the board's 1.0 ns edge, smp_clk's pad drove its
      # net to the clock mux at 1.09 ns in clean run m.
      set box [[$db_inst findITerm [get_property $pin lib_pin_name]] getBBox]
      set name eco_slew_buf${::eco_slew_pass}_$eco_slew_buffered
      insert_buffer -net $net -buffer_cell $eco_slew_buffer -buffer_name $name \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      dict set ::eco_slew_buffered_pins [get_full_name $pin] 1
      puts [format "eco_slew: %s %s, pad pin %s gets %s" [get_full_name $net] $worst [get_full_name $pin] $name]
      incr eco_slew_buffered
      incr changed
      continue
    }
    if {$db_inst eq "NULL" || [[$db_inst getMaster] getType] ne "CORE" || [$db_inst isFixed]} {
      lappend eco_slew_left [format "%s %s (driver not a core cell)" [get_full_name $net] $worst]
      continue
    }
    # clock nets are the tree's
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set master [[$db_inst getMaster] getName]
    regexp {_([0-9]+)$} $master -> size
    set choice ""
    foreach entry [eco_slew_sizes $master] {
      lassign $entry other name
      set choice $name
      if {$other >= 3 * $size} break
    }
    if {$choice ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$choice] 0]
      puts [format "eco_slew: %s %s, %s from %s to %s" [get_full_name $net] $worst [get_full_name $inst] $master $choice]
      incr eco_slew_resized
      incr changed
    } elseif {![string match sg13g2_buf_* $master] && ![string match eco_slew_buf* [get_full_name $inst]]} {
      lassign [$db_inst getLocation] x y
      set name eco_slew_buf${::eco_slew_pass}_$eco_slew_buffered
      dict set ::eco_slew_buffered_pins [get_full_name $pin] 1
      insert_buffer -net $net -buffer_cell $eco_slew_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
      puts [format "eco_slew: %s %s, %s (%s) gets %s" [get_full_name $net] $worst [get_full_name $inst] $master $name]
      incr eco_slew_buffered
      incr changed
    } elseif {![dict exists $::eco_slew_split [get_full_name $net]]} {
      # A buffer at its largest size still over the aim: its wire is too long for any
      # driver (net10209 of clean run m, 2.29 ns, still 1.10 ns behind a buf_16). A buf_8
      # halfway from the driver to the centre of the loads takes them all, so each of the two
      # drivers has about half the wire. In run o the buf_8 stood at the loads' centre, and
      # the whole wire at its input gave 1.06 to 1.11 ns there.
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $loads]
      lassign [$db_inst getLocation] x y
      set name eco_slew_buf${::eco_slew_pass}_$eco_slew_buffered
      dict set ::eco_slew_split [get_full_name $net] 1
      insert_buffer -load_pins $loads -buffer_cell $eco_slew_buffer -buffer_name $name \
        -location [list [expr {($x + $sum_x / $count) / 2 / $dbu}] [expr {($y + $sum_y / $count) / 2 / $dbu}]]
      dict set ::eco_slew_split [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
      puts [format "eco_slew: %s %s, its %d loads get %s halfway to their centre" [get_full_name $net] $worst $count $name]
      incr eco_slew_buffered
      incr changed
    } else {
      lappend eco_slew_left [format "%s %s (loads already split once)" [get_full_name $net] $worst]
    }
  }
  if {$changed == 0} break
}
set_case_analysis 0 [get_ports test_mode]
foreach line $eco_slew_left { puts "eco_slew: left over $line" }
puts "eco_slew: pass $::eco_slew_pass, $eco_slew_resized drivers resized, $eco_slew_buffered buffers inserted, [llength $eco_slew_left] nets left over their aim"
