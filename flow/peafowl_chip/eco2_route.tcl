# Routing of the release 1.3 change, sourced by eco2_change.tcl with ::changed and ::tapped set
# As in release 1.2, every net outside the change is held as special wiring with its own
# shapes while the changed nets are routed on Metal2 and Metal3, and gets its own wire back
# afterwards, untouched. A tapped net (one that only gained a pin) keeps its released wire
# and gains a branch on Metal2 and Metal3 from its new pins to that wire.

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
    if {[dict exists $tapped $name]} { error "eco2: $name, named in $room_file, is tapped and keeps its wiring" }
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

# anchors
# A tapped net's branch lands on a piece of its released wire: up to ANCHOR_LEN of the Metal2
# or Metal3 segment nearest its new pins, at the point nearest them, at the segment's width.
# While the routers run, the released wire is held on a stand-in special net (neither router
# sees a net's own special wiring), the released pins are disconnected, and the piece is a
# temporary port of the net, so that the routers draw the branch alone. The stand-in leaves
# out the wiring on the piece's layer within ANCHOR_ZONE of the piece, and of a via on the
# piece its shapes on that layer (its cut and other layer stay held), since the detailed router
# left a piece along its track and ran over held wiring where only a gap of 0.25 um was left
# (six shorts with the stand-in). Afterwards the branch is added to the released wire, which
# has every one of its shapes back.
# Two earlier ways failed at the nearest released pin instead of a wire segment (run record
# Release 1.3 change): held on a stand-in, the router put its own via beside the released one
# (Via1 cut shorts); with the released vias kept on the net, four Metal2 shorts within the net
# were left.
set anchor_len [expr {round(2.0 * $dbu)}]
set anchor_min [expr {round(0.4 * $dbu)}]
set anchor_zone [expr {round(1.5 * $dbu)}]
set anchors {}
proc rect_distance {x0 y0 x1 y1 point} {
  lassign $point x y
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {hypot($dx, $dy)}]
}
# the parts of rectangle R outside rectangle Z
proc rect_minus {r z} {
  lassign $r x0 y0 x1 y1
  lassign $z a0 b0 a1 b1
  if {$x1 <= $a0 || $x0 >= $a1 || $y1 <= $b0 || $y0 >= $b1} { return [list $r] }
  set parts {}
  if {$x0 < $a0} { lappend parts [list $x0 $y0 $a0 $y1] }
  if {$x1 > $a1} { lappend parts [list $a1 $y0 $x1 $y1] }
  set c0 [expr {max($x0, $a0)}]
  set c1 [expr {min($x1, $a1)}]
  if {$y0 < $b0} { lappend parts [list $c0 $y0 $c1 $b0] }
  if {$y1 > $b1} { lappend parts [list $c0 $b1 $c1 $y1] }
  return $parts
}
proc rect_meets {r z} {
  lassign $r x0 y0 x1 y1
  lassign $z a0 b0 a1 b1
  return [expr {!($x1 <= $a0 || $x0 >= $a1 || $y1 <= $b0 || $y0 >= $b1)}]
}
dict for {name iterms} $tapped {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "eco2: tapped net $name has no wiring" }
  set points [lmap iterm $iterms {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set target [centroid {*}$points]
  set best ""
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3}} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {max($x1 - $x0, $y1 - $y0) < $anchor_min} continue
      set distance [rect_distance $x0 $y0 $x1 $y1 $target]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $layer $x0 $y0 $x1 $y1] }
    }
  }
  if {$best eq ""} { error "eco2: tapped net $name has no Metal2 or Metal3 segment for an anchor" }
  lassign $best distance layer x0 y0 x1 y1
  # the piece: the segment's full width, up to ANCHOR_LEN along it, at the point nearest the
  # new pins
  lassign $target tx ty
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  if {$horizontal} { lassign [list $x0 $x1 $tx] s0 s1 t } else { lassign [list $y0 $y1 $ty] s0 s1 t }
  set length [expr {min($anchor_len, $s1 - $s0)}]
  set a [expr {min(max($t - $length / 2, $s0), $s1 - $length)}]
  set b [expr {$a + $length}]
  if {$horizontal} { set piece [list $a $y0 $b $y1] } else { set piece [list $x0 $a $x1 $b] }
  set zone [list [expr {[lindex $piece 0] - $anchor_zone}] [expr {[lindex $piece 1] - $anchor_zone}] \
    [expr {[lindex $piece 2] + $anchor_zone}] [expr {[lindex $piece 3] + $anchor_zone}]]
  note [format "  branch of %s to its %s segment (%.2f %.2f) to (%.2f %.2f), %.1f um from its new pins, anchor %.2f um long" $name $layer \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$distance / double($dbu)}] [expr {$length / double($dbu)}]]
  dict set anchors $name [list $layer $piece $zone]
  set piece_of($name) $piece
  set piece_layer($name) $layer
}

# hold
# Every net outside the change is held as special wiring with its own shapes; a tapped net's
# wiring is held on a stand-in special net, without its shapes around the piece (anchors).
set held {}
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {([dict exists $changed $name] && ![dict exists $tapped $name]) || [$net isSpecial]} continue
  set owner $net
  if {[dict exists $tapped $name]} {
    set owner [odb::dbNet_create $block eco2_held_$name]
    $owner setSpecial
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $owner ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set zone ""
  if {[dict exists $anchors $name]} { set zone [lindex [dict get $anchors $name] 2] }
  set hidden 0
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$item cget -point]
        if {$zone ne "" && [rect_meets $corners $piece_of($name)]} {
          # a via on the piece: its shapes on the piece's layer are left out, its cut and its
          # other layer stay held
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $piece_layer($name)} continue
            odb::dbSBox_create $swire $layer [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
              [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}] NONE
          }
          incr hidden
          incr shapes
          continue
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } elseif {$zone ne "" && [[$shape getTechLayer] getName] eq $piece_layer($name)} {
        # wiring on the piece's layer is cut back around it, so that the branch can leave the
        # piece along its track
        set parts [rect_minus $corners $zone]
        if {[llength $parts] != 1 || [lindex $parts 0] ne $corners} { incr hidden }
        foreach part $parts { odb::dbSBox_create $swire [$shape getTechLayer] {*}$part NONE }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] {*}$corners NONE
      }
      incr shapes
    }
  }
  if {$zone ne ""} { note "  $name: $hidden released shapes hidden or cut around its anchor while routing" }
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer x0 y0 x1 y1
      if {[dict exists $anchors $name] && $layer eq $piece_layer($name) && [rect_meets [list $x0 $y0 $x1 $y1] $piece_of($name)]} continue
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr shapes
    }
    dict unset patches $name
  }
  $wire detach
  if {$owner eq $net} { $net setSpecial }
  lappend held [list $net $wire $swire $owner]
}
note "held as special wiring: [llength $held] nets, $shapes shapes"
# every patch belongs to a held net, or to a changed one whose wire is routed again
foreach name [dict keys $patches] {
  if {![dict exists $changed $name]} { error "eco2: patches of $name, read from the DEF, belong to no held net" }
}

# tapped nets: the new pins and the piece as a temporary port
set detached {}
set ports {}
dict for {name iterms} $tapped {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {$iterm in $iterms} continue
    $iterm disconnect
    lappend detached [list $iterm $net]
  }
  lassign [dict get $anchors $name] layer piece
  set bterm [odb::dbBTerm_create $net eco2_anchor_$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$piece
  $bpin setPlacementStatus FIRM
  lappend ports $bterm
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
  if {[dict exists $tapped $name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set bottom_layer [expr {[info exists ::env(ECO2_BOTTOM_LAYER)] ? $::env(ECO2_BOTTOM_LAYER) : $::env(MIN_ROUTING_LAYER)}]
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.3
global_route -verbose
set iterations [expr {[info exists ::env(ECO2_ROUTE_ITERATIONS)] ? $::env(ECO2_ROUTE_ITERATIONS) : 20}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -verbose 1 -droute_end_iter $iterations

# branches: on Metal2 and Metal3 only
set branches {}
set branch_layers {}
dict for {name iterms} $tapped {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { error "eco2: no branch was routed for $name" }
  if {[held_wiring $net]} { error "eco2: the branch of $name is on a held layer" }
  dict set branch_layers $name [join [lsort [wire_layers $net]] {, }]
  set branch [$net getWire]
  $branch detach
  dict set branches $name $branch
}
foreach bterm $ports { odb::dbBTerm_destroy $bterm }

# release the held nets; a tapped net gets its released wire with the branch added
foreach entry $held {
  lassign $entry net wire swire owner
  odb::dbSWire_destroy $swire
  if {$owner ne $net} {
    odb::dbNet_destroy $owner
    set branch [dict get $branches [$net getName]]
    $wire append $branch
    odb::dbWire_destroy $branch
  } else {
    $net clearSpecial
  }
  $wire attach $net
}
foreach entry $detached {
  lassign $entry iterm net
  $iterm connect $net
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
  if {![dict exists $tapped $name] && [held_wiring $net]} { error "eco2: $name was routed on a held layer" }
}
if {[llength $unrouted]} { error "eco2: not routed: $unrouted" }
dict for {name net} $changed {
  if {[dict exists $tapped $name]} {
    note [format "  routed %-32s branch on %s" $name [dict get $branch_layers $name]]
  } elseif {[$net getWire] ne "NULL"} {
    note [format "  routed %-32s %s" $name [join [lsort [wire_layers $net]] {, }]]
  }
}
if {$violations} {
  # the failed attempt's database, for a look at its violations
  write_db $::env(RESULTS_DIR)/eco2_debug.odb
  if {[dict size $neighbours]} {
    set handle [open $room_file a]
    foreach name [dict keys $neighbours] { puts $handle $name }
    close $handle
    error "eco2: $violations routing violations, [dict size $neighbours] neighbours named in $room_file for the next attempt"
  }
  error "eco2: $violations routing violations among the changed nets alone"
}
