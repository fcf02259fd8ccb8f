# Flat slack of the paths that sign-off lists at the slice boundary
# Run by scripts/flat_compare.py through scripts/flat_run.sh, one mode and corner a session.
# Reads env(FLAT_COMPARE_DIR)/MODE_CORNER.tsv: key, max or min, start pin, end pin, in or out.
source [file dirname [info script]]/flat_load.tcl

foreach line $parasitics { puts "PARASITICS $line" }
set wanted $::env(FLAT_COMPARE_DIR)/${mode}_$corner.tsv
if {![file exists $wanted]} { error "no list of boundary paths $wanted" }

# Path properties read before the timing graph exists crash sta, so a slack query comes first.
worst_slack -max

proc owner {pin slices} {
  foreach slice $slices {
    if {[string first $slice/ $pin] == 0} { return $slice }
  }
  return top
}

set handle [open $wanted]
set count 0
foreach line [split [read -nonewline $handle] \n] {
  lassign [split $line \t] key side start end direction
  set from [get_pins -quiet $start]
  if {$from eq ""} { set from [get_ports -quiet $start] }
  set to [get_pins -quiet $end]
  if {$to eq ""} { set to [get_ports -quiet $end] }
  if {$from eq "" || $to eq ""} { error "no pin $start or $end in the flat netlist" }

  # A slice pin is hierarchical in the flat netlist, so the path is taken through it. A top
  # register or port ends the path itself.
  set ends {}
  if {$direction eq "in"} {
    set ends [find_timing_paths -through $from -through $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -through $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }

  # Where one slice's output drives the other's input straight, both hierarchical pins sit on
  # one flat net and a second -through never matches. The path is then taken through the
  # input alone and kept if it starts in the other slice.
  set start_slice [owner $start $slices]
  if {[llength $ends] == 0 && $direction eq "in" && $start_slice ne "top"} {
    foreach path [find_timing_paths -through $to -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
      if {[owner [get_full_name [get_property $path startpoint]] $slices] eq $start_slice} { lappend ends $path }
    }
  }
  if {[llength $ends] == 0} {
    puts "FLAT $key|none"
    continue
  }
  set worst [lindex $ends 0]
  foreach path $ends {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }

  # boundary
  # The arrival at the first leaf pin on the far side of a slice boundary, and its name.
  set points [get_property $worst points]
  set crossing none
  set arrival 0
  set before [owner [get_full_name [get_property [lindex $points 0] pin]] $slices]
  foreach point [lrange $points 1 end] {
    set name [get_full_name [get_property $point pin]]
    if {[owner $name $slices] ne $before} {
      set crossing $name
      set arrival [get_property $point arrival]
      break
    }
  }
  puts [format "FLAT %s|%.4f|%.4f|%s|%.4f|%s|%s" $key [get_property $worst slack] \
    [get_property [lindex $points end] arrival] $crossing $arrival \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  incr count
}
close $handle
puts "COMPARED $mode $corner $count paths"
puts "RESULT PASS"
