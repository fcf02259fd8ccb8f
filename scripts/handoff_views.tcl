# Netlists of a final database, and its abstract when env(HANDOFF_LEF) names one
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set level [$block getName]
set out $::env(HANDOFF_OUT)

# physical-only masters
# The plain netlist leaves out fill, decap, tap and cover cells, as the flow's 6_final.v does.
# Supply pads have no signal pin either but stay in, since they have timing views there.
# The netlist with supply pins keeps every instance.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    set type [$master getType]
    if {(!$signal && ![string match PAD* $type]) || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]} {
      lappend physical [$master getName]
    }
  }
}

# netlists
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v

# abstract
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "HANDOFF $level [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
