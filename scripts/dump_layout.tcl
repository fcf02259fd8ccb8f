# Layout facts for the floorplan and pad checks, one record a line
# Reads the database named by env(DUMP_DB), or a DEF with the LEFs in env(DUMP_LEFS), and
# writes tab-separated records to env(DUMP_OUT).
if {[string match *.def $::env(DUMP_DB)]} {
  foreach lef $::env(DUMP_LEFS) { read_lef $lef }
  read_def $::env(DUMP_DB)
} else {
  read_db $::env(DUMP_DB)
}
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

puts $out [join [list design [$block getName]] \t]
puts $out [join [list dbu [$block getDbUnitsPerMicron]] \t]
puts $out [join [concat die [box [$block getDieArea]]] \t]
puts $out [join [concat core [box [$block getCoreArea]]] \t]

# instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind core
  if {[$master isBlock]} { set kind block }
  if {[$master isPad] || [string match sg13g2_IOPad* [$master getName]]} { set kind pad }
  if {[$master isFiller] || [$master isCover] || [string match *Filler* [$master getName]] ||
      [string match *Corner* [$master getName]] || [string match bondpad* [$master getName]]} {
    set kind other
  }
  puts $out [join [concat inst [list [$inst getName] [$master getName] $kind [$inst getOrient] \
    [$inst getPlacementStatus]] [box [$inst getBBox]]] \t]

  # connectivity that the scan trace needs
  set name [$master getName]
  if {[$master findMTerm SCE] ne "NULL"} {
    puts $out [join [list flop [$inst getName] [net_name [[$inst findITerm SCD] getNet]] \
      [net_name [[$inst findITerm Q] getNet]] [net_name [[$inst findITerm SCE] getNet]]] \t]
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] ||
            ([string match sg13g2_and2_* $name] && [string match *u_scan_gate* [$inst getName]])} {
    # The AND gates ahead of the slices' scan inputs pass the chain like a buffer in shift mode.
    set in [net_name [[$inst findITerm A] getNet]]
    set output [net_name [[$inst findITerm X] getNet]]
    puts $out [join [list buffer [$inst getName] $in $output] \t]
  } elseif {$kind eq "block" || $kind eq "pad"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [net_name [$iterm getNet]]] \t]
    }
  }
}

# spare cells: how many inputs sit on a spare tie's output, and how many outputs have loads
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set inputs 0
  set tied 0
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match spare* [[$other getInst] getName]] &&
            [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} { incr tied }
      }
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr loaded }
    }
  }
  puts $out [join [list spare [$inst getName] $inputs $tied $outputs $loaded] \t]
}

# ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed [$bterm getFirstPinPlacementStatus]
  set shape [$bterm getBBox]
  set layer -
  foreach pin [$bterm getBPins] {
    foreach shape_box [$pin getBoxes] { set layer [[$shape_box getTechLayer] getName] }
  }
  puts $out [join [concat port [list [$bterm getName] [net_name [$bterm getNet]] $placed $layer] \
    [box $shape]] \t]
}

# supply wiring layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend layers [[$wire getTechLayer] getName] }
    }
  }
  foreach layer [lsort -unique $layers] {
    puts $out [join [list supply [$net getName] $layer] \t]
  }
}

# routing layer order
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $out [join [list layer [$layer getName] [$layer getRoutingLevel]] \t] }
}
close $out
