# Router's checker over the changed nets of the release 1.3 change
# As in release 1.2, the router checks the held special wiring with fewer rules than routed
# nets, and in its own session it checks from its own copy of the design, so the check runs
# again in a session of its own on the written database, over each changed net's wiring and
# 3 um around it. A violation between two nets, one of them changed, fails the attempt and
# names the other for the next one; one within a changed net alone (a cut short between a
# via and another of the same net) fails it too. The wiring of every other net is compared with
# release 1.2's, shape for shape, and a tapped net must still hold every released shape.

# every path shape of a net's wire, vias by name and place
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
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
        set point [$item cget -point]
        lappend shapes "[$via getName]@[$point getX],[$point getY]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName]:[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
      }
    }
  }
  return [lsort -unique $shapes]
}

proc write_wires {block path} {
  set handle [open $path w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts $handle "[$net getName]\t[join [wire_shapes $net] { }]"
  }
  close $handle
}

proc eco2_check {block changed output} {
  set dbu [$block getDbUnitsPerMicron]
  set checked $output
  set violations 0
  set neighbours {}
  set margin [expr {3 * $dbu}]
  set seen {}
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set item [odb::dbWirePathShape]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq ""} { set box $corners; continue }
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    drt::check_drc -box $area -output_file $checked -marker_name eco2
    set handle [open $checked]
    set type ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} continue
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} { set nets [regexp -all -inline {net:(\S+)} $sources]; continue }
      if {![regexp {^\s*bbox = (.*)$} $line -> where]} continue
      set names [lsort -unique [lmap {all name} $nets {set name}]]
      if {![llength $names] || [dict exists $seen "$type $where"]} continue
      set ours [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
      if {![llength $ours]} continue
      dict set seen "$type $where" 1
      incr violations
      note "violation: $type, [join $names { and }], $where"
      foreach name $names {
        if {$name ni {VDD VSS} && ![dict exists $changed $name]} { dict set neighbours $name 1 }
      }
    }
    close $handle
  }
  note "violations with changed nets: $violations, neighbours in them: [join [dict keys $neighbours] {, }]"
  return [list $violations [dict keys $neighbours]]
}

# standalone: ECO2_CHECK_DB, with the changed nets from ECO2_CHECK_REPORT's "routed" lines;
# the neighbours are added to ECO2_ROOM
if {[info exists ::env(ECO2_CHECK_DB)]} {
  proc note {text} { puts $text }
  read_db $::env(ECO2_CHECK_DB)
  set block [ord::get_db_block]
  set changed {}
  set handle [open $::env(ECO2_CHECK_REPORT)]
  foreach line [split [read $handle] \n] {
    if {![regexp {^  routed (\S+)} $line -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2_check: no net $name" }
    dict set changed $name $net
  }
  close $handle
  if {![dict size $changed]} { error "eco2_check: no routed nets read from $::env(ECO2_CHECK_REPORT)" }
  puts "eco2_check: [dict size $changed] changed nets"
  lassign [eco2_check $block $changed $::env(ECO2_CHECK_REPORT).drc] violations neighbours
  # antennas
  # A net routed up to Metal4 and down again far from its driver left a gate on a long
  # Metal3 run without its driver's diffusion (ratio 216.9 against 200 in trial x), and
  # no diode can be added, so the check also runs check_antennas on every changed net.
  set antennas 0
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} continue
    set count [check_antennas -net $name]
    if {$count} { puts "antenna: $name, $count violations"; incr antennas $count }
  }
  puts "eco2_check: antenna violations on changed nets: $antennas"

  # wiring of the nets outside the change
  set routed_in_full {}
  set tapped_nets {}
  set removed {}
  set handle [open $::env(ECO2_CHECK_REPORT)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^removed net (\S+),} $line -> name]} { dict set removed $name 1; continue }
    if {[regexp {^  routed (\S+)\s+branch on} $line -> name]} { dict set tapped_nets $name 1; continue }
    if {[regexp {^  routed (\S+)} $line -> name]} { dict set routed_in_full $name 1 }
  }
  close $handle
  set handle [open $::env(ECO2_WIRES_BEFORE)]
  set kept 0
  set grown 0
  set compared 0
  set wiring_faults 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name before
    if {[dict exists $routed_in_full $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {![dict exists $removed $name]} { puts "wiring: $name is gone"; incr wiring_faults }
      continue
    }
    set after [wire_shapes $net]
    if {[dict exists $tapped_nets $name]} {
      set lookup [dict create {*}[concat {*}[lmap shape $after {list $shape 1}]]]
      set missing [llength [lmap shape $before {expr {[dict exists $lookup $shape] ? [continue] : $shape}}]]
      if {$missing} {
        puts "wiring: tapped net $name lost $missing of [llength $before] shapes"
        incr wiring_faults
      } else {
        incr grown
      }
      incr compared
    } elseif {$after ne $before} {
      puts "wiring: $name changed ([llength $before] shapes before, [llength $after] after)"
      incr wiring_faults
    } else {
      incr kept
    }
  }
  close $handle
  puts "wiring: $kept nets unchanged, $grown of $compared tapped nets with every released shape, [dict size $routed_in_full] routed in full, $wiring_faults faults"
  if {$compared != [dict size $tapped_nets]} { puts "wiring: [dict size $tapped_nets] tapped nets reported, $compared compared"; incr wiring_faults }
  if {$wiring_faults} {
    puts "Error: eco2_check: $wiring_faults nets lost released wiring"
    exit 3
  }
  if {$violations} {
    set handle [open $::env(ECO2_ROOM) a]
    foreach name $neighbours { puts $handle $name }
    close $handle
    error "eco2_check: $violations violations, [llength $neighbours] neighbours named in $::env(ECO2_ROOM)"
  }
  # another attempt would not mend an antenna
  if {$antennas} {
    puts "Error: eco2_check: $antennas antenna violations on changed nets"
    exit 3
  }
  puts "eco2_check: clean"
}
