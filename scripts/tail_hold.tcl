# Hold between the pkt_det register and its release 1.3 hold tail, both ways, flat
# Run through scripts/flat_run.sh, one mode and corner a session. The two flops feed each other
# through one gate, so these are the change's shortest new paths.
source [file dirname [info script]]/flat_load.tcl

# The first slack query builds the timing graph. Path properties read before it crash sta.
worst_slack -min

set register [get_cells {u_core.u_irq_ctrl.pkt_det$_DFF_PN0_}]
if {[llength $register] != 1} { error "no pkt_det register" }
set net [get_nets eco2_pkt_tail]
if {[llength $net] != 1} { error "no net eco2_pkt_tail: this top has no release 1.3 hold tail" }
set driver [get_pins -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} { error "eco2_pkt_tail has [llength $driver] drivers" }
set tail [get_cells -of_objects $driver]

set missed 0
foreach from [list $tail $register] to [list $register $tail] {
  set paths [find_timing_paths -from [get_pins [get_full_name $from]/CLK] -to [get_pins [get_full_name $to]/D] -path_delay min]
  if {[llength $paths] == 0} { error "no hold path from [get_full_name $from] to [get_full_name $to]" }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "TAILHOLD %s %s %s -> %s %.3f" $mode $corner [get_full_name $from] [get_full_name $to] $slack]
  if {$slack < 0} { set missed 1 }
}

puts "RESULT [expr {$missed ? {MISS} : {PASS}}]"
