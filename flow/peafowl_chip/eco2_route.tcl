# Routing of the release 1.3 change, sourced by eco2_change.tcl with ::changed set
# As in release 1.2, every net outside the change is held as special wiring with its own
# shapes while the changed nets are routed on Metal2 and Metal3, and gets its own wire back
# afterwards, untouched.

# room
# Where the router cannot reach a pin without moving a neighbour, an earlier attempt named
# that neighbour in eco2_room.txt: it is routed again with the change, on Metal2 and Metal3.
set room_file $::env(RESULTS_DIR)/eco2_room.txt
if {[file exists $room_file]} {
  set handle [open $room_file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2: $room_file names no net $name" }
    if {[held_wiring $net]} { error "eco2: $name, named in $room_file, has wiring on a held layer" }
    dict set changed $name $net
    note "routed again to make room: $name"
  }
  close $handle
}

# pin access patches
# The rectangles that the router adds at pin access are part of a net's wire but are not
# among its paths' shapes, and held without them the router ran new wires over them. They
# are read back from the DEF of the block.
set patch_def $::env(RESULTS_DIR)/5_eco2_patches.def
write_def $patch_def
set handle [open $patch_def]
set patches {}
set in_nets 0
set name ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} continue
  if {[string first " RECT " $line] < 0} continue
  if {![regexp {(?:ROUTED|NEW) (\S+) (?:TAPER )?(?:TAPERRULE \S+ )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y a b c d]} {
    error "eco2: unread patch in $patch_def: $line"
  }
  dict lappend patches $name [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
}
close $handle
file delete $patch_def
set tech [ord::get_db_tech]
note "pin access patches read: [llength [concat {*}[dict values $patches]]] on [dict size $patches] nets"

# hold
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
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
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr shapes
    }
    dict unset patches [$net getName]
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
note "held as special wiring: [llength $held] nets, $shapes shapes"
# every patch belongs to a held net, or to a changed one whose wire is routed again
foreach name [dict keys $patches] {
  if {![dict exists $changed $name]} { error "eco2: patches of $name, read from the DEF, belong to no held net" }
}

# route the changed nets
# The released guides reach Metal5 and above, which the detailed router refuses under a
# lower top layer (DRT-0155), so every net's guides are cleared first.
foreach net [$block getNets] { $net clearGuides }
# The router's write-back of pin access crashes on the access points kept from release 1.1
# (ODB setAccessPoint, signal 11), so they are cleared and found again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set bottom_layer [expr {[info exists ::env(ECO2_BOTTOM_LAYER)] ? $::env(ECO2_BOTTOM_LAYER) : $::env(MIN_ROUTING_LAYER)}]
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.3
global_route -verbose
set iterations [expr {[info exists ::env(ECO2_ROUTE_ITERATIONS)] ? $::env(ECO2_ROUTE_ITERATIONS) : 20}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -verbose 1 -droute_end_iter $iterations

# release the held nets
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# check in this session (the router's own residual violations)
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_check.tcl
lassign [eco2_check $block $changed $::env(REPORTS_DIR)/5_eco2_check.rpt] violations neighbours
set neighbours [dict create {*}[concat {*}[lmap name $neighbours {list $name 1}]]]

# every changed net routed, on Metal2 and Metal3
set unrouted {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted $name; continue }
  if {[held_wiring $net]} { error "eco2: $name was routed on a held layer" }
}
if {[llength $unrouted]} { error "eco2: not routed: $unrouted" }
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { note [format "  routed %-32s %s" $name [join [lsort [wire_layers $net]] {, }]] }
}
if {$violations} {
  if {[dict size $neighbours]} {
    set handle [open $room_file a]
    foreach name [dict keys $neighbours] { puts $handle $name }
    close $handle
    error "eco2: $violations routing violations, [dict size $neighbours] neighbours named in $room_file for the next attempt"
  }
  error "eco2: $violations routing violations among the changed nets alone"
}
