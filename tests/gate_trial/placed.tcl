# Clock gate on the placed slice
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow typ fast
foreach {corner stdcell sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
}
read_db $::env(GATE_DB)
read_sdc $::env(GATE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Report text of a command. with_output_to_variable can't see the caller's variables and
# hides errors, so the report is redirected here.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc net_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "-" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
  return "-"
}

# instance
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
if {[llength $gates] != 1} {
  puts "gate_trial: FAIL [llength $gates] sg13g2_slgcp_1 instances after placement, 1 expected"
  exit 1
}
set gate [lindex $gates 0]
set name [$gate getName]
set location [$gate getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "gate_trial: instance $name ([[$gate getMaster] getName]), [string tolower [$gate getPlacementStatus]] at\
  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] um,\
  dont_touch [$gate isDoNotTouch]"
if {![$gate isPlaced]} {
  puts "gate_trial: FAIL $name is not placed"
  exit 1
}
foreach pin {CLK GATE SCE VDD VSS} {
  set iterm [$gate findITerm $pin]
  puts "gate_trial: $pin on [net_name $iterm], driven by [net_driver $iterm]"
  if {[$iterm getNet] eq "NULL"} {
    puts "gate_trial: FAIL $name/$pin is not connected"
    exit 1
  }
}

# gated net: register clock pins and nothing else
set gated [[$gate findITerm GCLK] getNet]
if {$gated eq "NULL"} {
  puts "gate_trial: FAIL $name/GCLK is not connected"
  exit 1
}
set registers 0
set others {}
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] eq $gate} { continue }
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"} {
    incr registers
  } else {
    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName])"
  }
}
puts "gate_trial: GCLK on [$gated getName] drives $registers register clock pins"
if {$registers == 0 || [llength $others] > 0} {
  puts "gate_trial: FAIL GCLK drives [llength $others] other pins: [join $others {, }]"
  exit 1
}

# gating checks as the flow times them before the clock tree, with ideal clocks
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    foreach pin {GATE SCE} {
      set report [capture {
        report_checks -to $name/$pin -path_delay $delay -corner $corner -digits 3
      }]
      if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (?:setup|hold) time} $report -> library]
          || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack state]
          || ![regexp {clock gating-check end-point} $report]} {
        puts "gate_trial: FAIL no $check gating check at $name/$pin ($corner)"
        exit 1
      }
      puts "gate_trial: gating $check $pin $corner library [format %.3f [expr {$check eq "setup" ? -$library : $library}]] ns,\
        slack $slack ns"
    }
  }
}

# load on GCLK
# Placement estimates leave clock nets out, so the gated net's wire is estimated with
# propagated clocks (the flow's clock wire RC).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow typ fast} {
  set report [capture { report_net -corner $corner -digits 4 [$gated getName] }]
  if {![regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $report -> pins]
      || ![regexp {Wire capacitance: [0-9.]+-([0-9.]+)} $report -> wire]
      || ![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> total]} {
    puts "gate_trial: FAIL no capacitance in report_net for $corner"
    exit 1
  }
  puts "gate_trial: load $corner [format %.1f [expr {$total * 1000}]] fF\
    (pins [format %.1f [expr {$pins * 1000}]], wire [format %.1f [expr {$wire * 1000}]])"
}
