# Router's checker over the changed nets of the release 1.2 change
# The router checks the held special wiring with fewer rules than routed nets, and in the
# session that routed the change it checks from its own copy of the design: sign-off found
# six Metal2 spacing violations between changed and held nets in a route that both took as
# clean (twice the spacing on the changed nets left 94 violations that the router could not
# clear). So the check runs again in a session of its own on the written database, over each
# changed net's wiring and 3 um around it. A violation between two nets, one of them
# changed, fails the attempt and names the other for the next one.

proc eco1_check {block changed output} {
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
    drt::check_drc -box $area -output_file $checked -marker_name eco1
    set handle [open $checked]
    set type ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} continue
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} { set nets [regexp -all -inline {net:(\S+)} $sources]; continue }
      if {![regexp {^\s*bbox = (.*)$} $line -> where]} continue
      set names [lsort -unique [lmap {all name} $nets {set name}]]
      if {[llength $names] < 2 || [dict exists $seen "$type $where"]} continue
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

# standalone: ECO1_CHECK_DB, with the changed nets from ECO1_CHECK_REPORT's "routed" lines;
# the neighbours are added to ECO1_ROOM
if {[info exists ::env(ECO1_CHECK_DB)]} {
  proc note {text} { puts $text }
  read_db $::env(ECO1_CHECK_DB)
  set block [ord::get_db_block]
  set changed {}
  set handle [open $::env(ECO1_CHECK_REPORT)]
  foreach line [split [read $handle] \n] {
    if {![regexp {^  routed (\S+)} $line -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1_check: no net $name" }
    dict set changed $name $net
  }
  close $handle
  if {![dict size $changed]} { error "eco1_check: no routed nets read from $::env(ECO1_CHECK_REPORT)" }
  puts "eco1_check: [dict size $changed] changed nets"
  lassign [eco1_check $block $changed $::env(ECO1_CHECK_REPORT).drc] violations neighbours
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
  puts "eco1_check: antenna violations on changed nets: $antennas"
  if {$violations} {
    set handle [open $::env(ECO1_ROOM) a]
    foreach name $neighbours { puts $handle $name }
    close $handle
    error "eco1_check: $violations violations, [llength $neighbours] neighbours named in $::env(ECO1_ROOM)"
  }
  # another attempt would not mend an antenna
  if {$antennas} {
    puts "Error: eco1_check: $antennas antenna violations on changed nets"
    exit 3
  }
  puts "eco1_check: clean"
}
