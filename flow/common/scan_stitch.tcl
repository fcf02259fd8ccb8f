# Scan chains stitched by location
# Every scan flop joins one of SCAN_CHAINS chains. The core is cut into one column per chain,
# and each chain runs up the west half of its column and back down the east half, so that
# it starts and ends near the south edge. It starts on a port (on the core side of its pad)
# or a net, and ends on a port or on an instance pin such as a slice's scan input.
#
# A chain never ends on a synchronizer's first stage or on a flop that drives a port. With
# SCAN_HEAD_CLOCK set, each chain begins with a flop on that clock: OpenSTA times the scan
# input even with the enable held low, and a sample pad's input delay counts from smp_clk.
proc scan_start_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "pad" && [$inst findITerm p2c] ne "NULL"} {
        return [[$inst findITerm p2c] getNet]
      }
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scan start $name is neither a port nor a net"
  }
  return $net
}

proc scan_center {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc scan_snake {flops band up} {
  set keyed {}
  foreach inst $flops {
    set row [expr {int([scan_center $inst y] / $band)}]
    set x [scan_center $inst x]
    lappend keyed [list [expr {$up ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc scan_bad_end {inst {check_clock 1}} {
  if {[string match $::env(SCAN_AVOID_END) [$inst getName]]} { return 1 }
  if {$check_clock && [[$inst findITerm CLK] getNet] in $::scan_end_clocks} { return 1 }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Clock nets whose flops may not end a chain: a chain that ends in a slice must leave from a
# core_clk flop, or its last hop is a crossing in operation.
proc scan_clock_net {block spec} {
  set slash [string last / $spec]
  set driver [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$driver eq "NULL" || [$driver findITerm [string range $spec [expr {$slash + 1}] end]] eq "NULL"} {
    error "scan clock $spec is not an instance pin"
  }
  return [[$driver findITerm [string range $spec [expr {$slash + 1}] end]] getNet]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set inputs $::env(SCAN_CHAIN_STARTS)
set outputs $::env(SCAN_CHAIN_ENDS)
if {[llength $inputs] != $chains || [llength $outputs] != $chains} {
  error "SCAN_CHAIN_STARTS and SCAN_CHAIN_ENDS need $chains names each"
}
if {![info exists ::env(SCAN_AVOID_END)]} {
  set ::env(SCAN_AVOID_END) "*meta*"
}
set ::scan_end_clocks {}
if {[info exists ::env(SCAN_END_AVOID_CLOCKS)]} {
  foreach spec $::env(SCAN_END_AVOID_CLOCKS) {
    lappend ::scan_end_clocks [scan_clock_net $block $spec]
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL"} { lappend flops $inst }
}
if {[llength $flops] < 2 * $chains} {
  error "found [llength $flops] scan flops for $chains chains"
}
foreach inst $flops {
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed yet: stitch after a global placement"
  }
}

# scan enable
set enable [scan_start_net $block $::env(SCAN_ENABLE)]
foreach inst $flops {
  [$inst findITerm SCE] connect $enable
}

# chain heads on the named clock
set heads {}
if {[info exists ::env(SCAN_HEAD_CLOCK)] && $::env(SCAN_HEAD_CLOCK) ne ""} {
  set spec $::env(SCAN_HEAD_CLOCK)
  set slash [string last / $spec]
  set driver [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$driver eq "NULL" || [$driver findITerm [string range $spec [expr {$slash + 1}] end]] eq "NULL"} {
    error "SCAN_HEAD_CLOCK $spec is not an instance pin"
  }
  set clock_net [[$driver findITerm [string range $spec [expr {$slash + 1}] end]] getNet]
  set candidates {}
  foreach inst $flops {
    if {[[$inst findITerm CLK] getNet] eq $clock_net && ![scan_bad_end $inst 0]} {
      lappend candidates [list [scan_center $inst x] $inst]
    }
  }
  if {[llength $candidates] < $chains} {
    error "only [llength $candidates] flops on $spec for $chains chain heads"
  }
  set heads [lmap item [lrange [lsort -integer -index 0 $candidates] 0 [expr {$chains - 1}]] { lindex $item 1 }]
  set rest {}
  foreach inst $flops {
    if {$inst ni $heads} { lappend rest $inst }
  }
  set flops $rest
}

# columns of equal flop count
set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [scan_center $inst x] $inst }]] {
  lindex $item 1
}]
set per_chain [expr {int(ceil([llength $by_x] / double($chains)))}]
set band [expr {4 * 3.78 * $dbu}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat [scan_snake [lrange $column 0 [expr {$half - 1}]] $band 1] \
    [scan_snake [lrange $column $half end] $band 0]]
  if {[llength $heads]} {
    set order [linsert $order 0 [lindex $heads $chain]]
  }

  # move a flop that may not end the chain away from the end
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && [scan_bad_end [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
  if {$index != $last} {
    set swap [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last $swap
  }

  # stitch
  set previous [scan_start_net $block [lindex $inputs $chain]]
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_$position"]
      $q connect $previous
    }
    incr position
  }

  # chain end: a hardened block's scan input, or a port whose RTL tie goes away
  set name [lindex $outputs $chain]
  if {[string first / $name] > 0} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set end [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$end eq "NULL"} {
      error "scan end $name is not an instance pin"
    }
    $end disconnect
    $end connect $previous
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan end $name is not a port"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match *tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $previous
  }
  puts "scan chain $chain: [llength $order] flops, [lindex $inputs $chain] to $name"
}
