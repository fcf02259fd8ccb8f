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

puts "RESULT [expr {$missed ? {MISS} : {PASS}}]"
