# Core clock insertion delay and skew over every sink, flat
# Run through scripts/flat_run.sh, one mode and corner a session. env(CLOCK_MAX_INSERTION) and
# env(CLOCK_MAX_SKEW) may lower the limits of 3.5 ns (slow corner) and 0.6 ns.
source [file dirname [info script]]/flat_load.tcl

foreach line $parasitics { puts "PARASITICS $line" }
if {!$::env(FLAT_PROPAGATED)} { error "a level has no clock tree yet, so there is no insertion delay to measure" }
set max_insertion 3.5
set max_skew 0.6
if {[info exists ::env(CLOCK_MAX_INSERTION)]} { set max_insertion $::env(CLOCK_MAX_INSERTION) }
if {[info exists ::env(CLOCK_MAX_SKEW)]} { set max_skew $::env(CLOCK_MAX_SKEW) }

# Pin properties read before the timing graph exists crash sta, so a slack query comes first.
worst_slack -max

# sinks
# all_registers -clock ignores case analysis and also returns registers behind the clock
# muxes, so each pin's own clocks decide.
proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set names [clock_names $pin]
  if {$names eq "core_clk"} { dict set sinks [get_full_name $pin] $pin }
  if {"core_clk" in $names && [llength $names] > 1} { error "[get_full_name $pin] has several clocks: $names" }
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" -hierarchical *]
if {[llength $srams] != 8} { error "expected 8 SRAMs (6 at the top, one in each slice), found [llength $srams]" }
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    if {![regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} continue
    if {[clock_names $pin] ne "core_clk"} { error "[get_full_name $pin] is not clocked by core_clk alone" }
    dict set sinks [get_full_name $pin] $pin
  }
}

# latencies
# A sink's latency is the midpoint of its early and late arrival, which takes out the 5%
# derate on both sides. Every sink here is clocked on the rising edge.
set groups {}
set latencies {}
set slews {}
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "no core_clk arrival at $name"
  }
  set latency [expr {($late + $early) / 2}]
  set group top
  foreach slice $slices {
    if {[string first $slice/ $name] == 0} { set group $slice }
  }
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { append group _SRAM }
  dict lappend groups $group $latency
  dict lappend slews $group [list [get_property $pin slew_max_rise] $name]
  lappend latencies [list $latency $name]
}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "SINKS %s %s %-20s %6d pins, latency %.3f to %.3f ns" $mode $corner $group \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach needed [list top top_SRAM {*}$slices {*}[lmap slice $slices { string cat $slice _SRAM }]] {
  if {![dict exists $groups $needed]} { error "no core_clk sink in $needed" }
}

# insertion and skew
set sorted [lsort -real -index 0 $latencies]
set first [lindex $sorted 0]
set last [lindex $sorted end]
set insertion [lindex $last 0]
set skew [expr {$insertion - [lindex $first 0]}]
puts [format "CLOCK %s %s insertion %.3f ns at %s" $mode $corner $insertion [lindex $last 1]]
puts [format "CLOCK %s %s skew %.3f ns, earliest %.3f ns at %s" $mode $corner $skew [lindex $first 0] [lindex $first 1]]
set missed 0
if {$corner eq "slow" && $insertion > $max_insertion} {
  puts [format "OVER %s %s insertion %.3f ns against %s" $mode $corner $insertion $max_insertion]
  set missed 1
}
if {$skew > $max_skew} {
  puts [format "OVER %s %s skew %.3f ns against %s" $mode $corner $skew $max_skew]
  set missed 1
}

# clock-pin slew
# Printed for the record at every corner. Sign-off holds each level's own clock pins to its
# limit at the typical corner, so no limit is applied here.
foreach group [lsort [dict keys $slews]] {
  set worst [lindex [lsort -real -index 0 [dict get $slews $group]] end]
  puts [format "SLEW %s %s %-20s worst %.3f ns at %s" $mode $corner $group {*}$worst]
}

# macro clock pins
# Each macro clock pin has a buffer beside it. Both slices must see one edge, since one timing
# view serves both: their clock pins may arrive at most 20 ps apart. A slice is linked from
# its netlist here, so its clock pin is a hierarchical pin without arrivals of its own; the
# first cells inside stand for it.
set max_slice_spread 0.020
proc pin_report {pin leaf} {
  upvar mode mode corner corner
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set arrival [expr {([get_property $leaf arrival_max_rise] + [get_property $leaf arrival_min_rise]) / 2}]
  puts [format "MACRO %s %s %-45s arrival %.3f ns, slew %.3f ns, driver %s (%s)" $mode $corner \
    [get_full_name $pin] $arrival [get_property $leaf slew_max_rise] [get_full_name $cell] [get_property $cell ref_name]]
  return $arrival
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
  if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} { pin_report $pin $pin }
}
set slice_arrivals {}
foreach slice $slices {
  set inside [get_pins -of_objects [get_nets $slice/clk] -filter "direction==input && is_hierarchical==0"]
  if {[llength $inside] == 0} { error "no cell inside $slice on its clock pin" }
  set first [lindex [lsort -real -index 0 [lmap leaf $inside { list [get_property $leaf arrival_max_rise] $leaf }]] 0 1]
  lappend slice_arrivals [pin_report [get_pins $slice/clk] $first]
}
# The views are written at one clock edge per corner (SLICE_CLOCK_SLEW_CORNER in
# flow/flow.mk); each slice's pin must see that edge within 10 ps. The edge is read at the
# output of the buffer beside the pin, which stands for the boundary: the wire beyond it
# belongs to the slice's own tree and is in its view.
if {![info exists ::env(SLICE_VIEW_SLEW_$corner)]} { error "SLICE_VIEW_SLEW_$corner is not set (make clock-tree sets it)" }
set view_slew $::env(SLICE_VIEW_SLEW_$corner)
foreach slice $slices {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction==output"]
  set slew [get_property $driver slew_max_rise]
  puts [format "EDGE %s %s %s slew %.3f ns, view written at %.3f ns" $mode $corner $slice $slew $view_slew]
  if {abs($slew - $view_slew) > 0.010} {
    puts [format "OVER %s %s %s clock edge %.3f ns against the view's %.3f ns" $mode $corner $slice $slew $view_slew]
    set missed 1
  }
}
# Data inputs: each is written in the views at one edge per corner (SLICE_INPUT_SLEW_CORNER in
# flow/flow.mk), the edge of the buf_4 that the top places beside the pin
# (flow/peafowl_chip/input_beside.tcl). Each input must be driven by such a buffer and see
# that edge within 20 ps: a slower edge adds delay inside the slice that the view's setup and
# hold values leave out. Trial u (run record Slice input buffers) read edges of 0.045 to
# 0.077 ns at slow against the views' 0.060 ns, and flat timing then agreed with sign-off
# within 17 ps at every boundary path. An input held constant in this mode has no edge and
# is counted apart.
if {![info exists ::env(SLICE_INPUT_VIEW_SLEW_$corner)]} {
  error "SLICE_INPUT_VIEW_SLEW_$corner is not set (make clock-tree sets it)"
}
set input_view_slew $::env(SLICE_INPUT_VIEW_SLEW_$corner)
set input_tolerance 0.020
foreach slice $slices {
  set edges {}
  set constant 0
  set unbuffered 0
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_name $pin]
    if {$port eq "clk"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { error "$slice/$port has [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    if {![string match slice_in_* [get_full_name $cell]]} {
      puts [format "OVER %s %s %s/%s driven by %s (%s), not by the buffer beside the pin" $mode $corner \
        $slice $port [get_full_name $cell] [get_property $cell ref_name]]
      set missed 1
      incr unbuffered
      continue
    }
    set slew [get_property $driver slew_max]
    if {$slew eq "" || $slew == 0} { incr constant; continue }
    lappend edges [list $slew $port]
    if {abs($slew - $input_view_slew) > $input_tolerance} {
      puts [format "OVER %s %s %s/%s data edge %.3f ns against the view's %.3f ns" $mode $corner $slice $port $slew $input_view_slew]
      set missed 1
    }
  }
  if {[llength $edges] == 0} {
    if {$unbuffered == 0} { error "no data input of $slice has an edge in $mode at $corner" }
    continue
  }
  set edges [lsort -real -index 0 $edges]
  puts [format "INPUTS %s %s %s %d data edges %.3f to %.3f ns (%s to %s), view written at %.3f ns, %d constant" \
    $mode $corner $slice [llength $edges] [lindex $edges 0 0] [lindex $edges end 0] [lindex $edges 0 1] \
    [lindex $edges end 1] $input_view_slew $constant]
}

set slice_spread [expr {abs([lindex $slice_arrivals 0] - [lindex $slice_arrivals 1])}]
puts [format "SLICES %s %s clock pins at %.3f and %.3f ns, %.0f ps apart" $mode $corner {*}$slice_arrivals [expr {1000 * $slice_spread}]]
if {$slice_spread > $max_slice_spread} {
  puts [format "OVER %s %s slice clock pins %.0f ps apart against %.0f" $mode $corner [expr {1000 * $slice_spread}] [expr {1000 * $max_slice_spread}]]
  set missed 1
}

puts "RESULT [expr {$missed ? {MISS} : {PASS}}]"
