# Slew closing after an ECO stage's last reroute, and the check of every pin against its limit
# Sourced by eco_timing.tcl and eco_fix.tcl, which then call eco_close_run.
#
# A reroute lays new wires beside nets that no pass changed, and the extraction counts their
# coupling as load on both: a net that a slew pass judged under its aim on one extraction can
# be over its Liberty limit on the next. The stage therefore extracts the rerouted layout as
# sign-off does, judges it with eco_slew.tcl, repairs hold on the same extraction, reroutes
# what changed, and repeats until a round on a fresh extraction changes nothing (at most
# eco_close_rounds rounds). The
# last extraction is then checked pin by pin against the timer's limits (the Liberty views'
# max_transition and max_capacitance, and the SDC's), with test_mode free so that the scan
# and test nets count too. The pad pins and the chip's ports are left to sign-off's pad rows.
# In the final stage a pin over its limit stops the stage before it writes its database.
#
# The caller's session holds the routed design with its fillers removed, the slow and fast
# corners, and its parasitics.

set eco_close_rounds 3

proc eco_close_extract {prefix} {
  # The design is written out and extracted by scripts/slice_extract.tcl in a process of its
  # own, as the ECO's input is: the kit's rules, the cut resistances that sign-off's extraction
  # sets, and the capacitance 12% up at slow and down at fast through the SPEF's unit, as
  # sign-off's max and min RC corners do. Extracting in the session reorders the wires of the
  # database, and the detailed router then refuses some of them as non-orthogonal (DRT-1010
  # on slice-input, pad and other nets of run an's final top) when this session has not
  # routed before.
  file delete {*}[glob -nocomplain ${prefix}_*.spef]
  write_db ${prefix}.odb
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  if {[catch {
    exec env EXTRACT_DB=${prefix}.odb EXTRACT_OUT=$prefix EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
      openroad -no_splash -threads $threads -exit $::env(PEAFOWL_ROOT)/scripts/slice_extract.tcl >& ${prefix}.log
  } message]} {
    error "eco_close: extraction of ${prefix}.odb failed ($message), see ${prefix}.log"
  }
  file delete ${prefix}.odb
  foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef]} { error "eco_close: no ${prefix}_$corner.spef after the extraction" }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc eco_close_signatures {} {
  # master, place and nets of every instance, to find what a pass changed
  set out {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}
    }]
    dict set out [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] {*}$nets]
  }
  return $out
}

proc eco_close_reroute {before route_args dpl_args} {
  # Every net with a pin on a new, resized, moved or reconnected cell loses its wires and is
  # routed again, then antennas are repaired as in the ECO's other reroutes.
  set after [eco_close_signatures]
  set block [ord::get_db_block]
  set touched {}
  dict for {name signature} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  puts "eco_close: rerouting [dict size $touched] nets"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_placement {*}$dpl_args
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    error "eco_close: antenna violations left after $round rounds of repair"
  }
}

proc eco_close_over {} {
  # Pins over the timer's slew or capacitance limit at either corner, with test_mode free,
  # as "kind pin limit value"; the pad pins and the ports are left out. A report line that is
  # not understood stops the stage.
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  set over {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+} $line]} continue
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
    if {[regexp {^Corner:\s*(\S+)$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit value slack]} {
      error "eco_close: unparsed line of the limit report: '$line'"
    }
    if {$kind eq ""} { error "eco_close: limit report row '$line' under no heading" }
    if {[string first / $name] < 0} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "eco_close: no pin $name, read from the limit report" }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[string match PAD* [$master getType]] && [get_property $pin lib_pin_name] eq "pad"} continue
    if {[string match bondpad_* [$master getName]]} continue
    lappend over [list $kind $name $limit $value]
  }
  return $over
}

proc eco_close_run {name final route_args dpl_args} {
  # Slew and hold passes on fresh extractions until one changes nothing, then the limit
  # check. name: prefix of the extraction files in RESULTS_DIR; final: 1 stops the stage on a
  # pin over its limit.
  set clean 0
  for {set round 0} {$round < $::eco_close_rounds} {incr round} {
    eco_close_extract $::env(RESULTS_DIR)/${name}_close$round
    set before [eco_close_signatures]
    global_route -start_incremental
    uplevel #0 [list source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/eco_slew.tcl]
    # Hold is repaired on the same extraction in both modes: resized drivers are faster, a
    # buffer moves the wire's delay, and the reroute changes the clock nets' loads.
    repair_timing -hold -hold_margin 0.05 -verbose
    set_case_analysis 1 [get_ports test_mode]
    repair_timing -hold -hold_margin 0.05 -verbose
    set_case_analysis 0 [get_ports test_mode]
    if {[eco_close_signatures] eq $before} {
      global_route -end_incremental
      set clean 1
      puts "eco_close: round $round changed nothing"
      break
    }
    detailed_placement {*}$dpl_args
    check_placement -verbose
    eco_close_reroute $before $route_args $dpl_args
  }
  if {!$clean} {
    eco_close_extract $::env(RESULTS_DIR)/${name}_close$round
  }
  set over [eco_close_over]
  foreach item $over {
    lassign $item kind pin limit value
    puts "eco_close: max $kind at $pin: $value against $limit"
  }
  puts "eco_close: [expr {$round + $clean}] rounds, [expr {$clean ? {the last changed nothing} : {the limit reached}}],\
    [llength $over] pins over their limits"
  if {$final && [llength $over] > 0} {
    error "eco_close: [llength $over] pins of the final top over their limits"
  }
}
