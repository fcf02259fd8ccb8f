# Driver of every macro clock pin and its distance, centre to centre, on env(DRIVERS_DB)
read_db $::env(DRIVERS_DB)
set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK B_CLK clk} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin_name is not connected" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "[$inst getName]/$pin_name has no driver" }
    lassign [centre [$pin getBBox]] px py
    lassign [centre [$driver getBBox]] dx dy
    puts [format "DRIVER %-46s %-12s %-14s %5.0f um" [$inst getName]/$pin_name [$driver getName] \
      [[$driver getMaster] getName] [expr {(abs($px - $dx) + abs($py - $dy)) / double([$block getDbUnitsPerMicron])}]]
  }
}
