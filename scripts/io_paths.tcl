# Worst pad-to-register and register-to-pad paths of each interface, flat
# Run by scripts/io_budget.py through scripts/flat_run.sh. env(IO_INTERFACES) holds a line an
# interface: name, modes, in or out, port patterns, checks. env(IO_EDGES) lists the output
# ports whose rise and fall delays are also written in func mode.
source [file dirname [info script]]/flat_load.tcl

foreach line $parasitics { puts "PARASITICS $line" }

# Path properties read before the timing graph exists crash sta, so a slack query comes first.
worst_slack -max

# ports
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni $clocks} { puts "PORT $mode $direction $name" }
  }
}

# interfaces
set handle [open $::env(IO_INTERFACES)]
set found 0
foreach line [split [read -nonewline $handle] \n] {
  lassign [split $line \t] name modes direction patterns checks
  if {$mode ni $modes} continue
  incr found
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "IO $name|$mode|$corner|$check|$direction|none"
      continue
    }
    set end [lindex $ends 0]
    foreach path $ends {
      if {[get_property $path slack] < [get_property $end slack]} { set end $path }
    }
    set points [get_property $end points]
    set length [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]

    # pad cell and board load
    set pad none
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_IOPad* $cell]} { set pad $cell }
    }
    set load 0
    if {$direction eq "out"} {
      set load [expr {[sta::port_ext_pin_cap [get_ports [get_full_name [get_property $end endpoint]]] max] * 1e12}]
    }
    puts [format "IO %s|%s|%s|%s|%s|%.3f|%.3f|%s|%s|%s|%.3f" $name $mode $corner $check $direction $length \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $pad $load]
  }
}
close $handle
if {$found == 0} { error "no interface is timed in $mode" }

# pad edges
# The arrival at the port counts from the launching core_clk edge at 0 ns, which is the
# clock pin edge, so it is the clock-pin-to-pad delay of the rising or falling pad.
if {$mode eq "func" && [info exists ::env(IO_EDGES)]} {
  foreach port $::env(IO_EDGES) {
    foreach edge {rise fall} {
      set figures {}
      set start none
      set clock none
      foreach delay {max min} {
        set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} break
        lappend figures [format %.3f [get_property [lindex [get_property $path points] end] arrival]]
        set start [get_full_name [get_property $path startpoint]]
        set clock [get_full_name [get_property $path startpoint_clock]]
      }
      if {[llength $figures] != 2} {
        puts "EDGE $port|$corner|$edge|none"
        continue
      }
      puts "EDGE $port|$corner|$edge|[join $figures |]|$start|$clock"
    }
  }
}
puts "RESULT PASS"
