# Probe of the flat timing at the slice boundary: how much of its difference from sign-off
# comes from the on-chip-variation derate inside the slices
# Sign-off times each slice by its Liberty view; flat timing derates every cell and net of
# the slice netlist by the SDC's 5%. This script reports the worst setup and hold slack
# through a few boundary pins three times: as constrained, with the slices' own cells
# not derated, and with no derate at all. It is a probe, not a check: it passes whenever it
# runs to the end.
#
#   FLAT_KEEP_VIEWS=1 scripts/flat_run.sh scripts/flat_derate_probe.tcl --modes func --corners slow
source [file dirname [info script]]/flat_load.tcl
worst_slack -max
set pins {u_core.u_slice0/seq_power_shift[4] u_core.u_slice1/code_in u_core.u_slice0/rst_n
  u_core.u_slice1/seq_pass_start u_core.u_slice1/pwr_value[0]}
proc show {tag} {
  foreach p $::pins {
    set pin [get_pins $p]
    set smax [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack]
    set smin [get_property [lindex [find_timing_paths -through $pin -path_delay min] 0] slack]
    puts [format "PROBE %-8s %-40s setup %.3f hold %.3f" $tag $p $smax $smin]
  }
}
show derated
set count 0
foreach slice $slices {
  set cells [get_cells $slice/*]
  incr count [llength $cells]
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0 $cells
  }
}
if {$count == 0} { error "no cells found inside the slices" }
puts "PROBE slice cells not derated: $count"
show slices
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
show none
puts "RESULT PASS"
