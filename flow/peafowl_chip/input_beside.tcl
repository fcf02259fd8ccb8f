# Slice input buffers
# The top drives the slices' data inputs over long wires, and in clean run d they reached the
# slices' first cells with edges of 0.10 to 0.50 ns at slow, while each input's setup and hold
# value in the slice's views is one number taken at one edge. Each data input of a slice gets
# a buf_4 beside its pin, placed as the clock buffers beside the macro pins are, so that every
# input arrives with the edge of that buffer over a short wire, the edge that the views are
# written at (SLICE_INPUT_SLEW_CORNER in flow/flow.mk). Later repair may size the buffer and
# buffers the long wire ahead of it. Neither buffer nor short net can be dont_touch: repair at
# global routing stops when a dont_touch pin is among the loads of a net that it buffers
# (RSZ-3006), and the antenna diodes beside the slice's inputs join the short net before global
# routing (pre_global_route.tcl). make clock-tree reports the edge at each slice input against
# the views'. Inputs held by a tie cell keep no buffer.
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/clock_beside.tcl

proc slice_input_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  set tied 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "search_slice"} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "clk"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "slice input [$inst getName]/[$mterm getName] is not connected" }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
      }
      if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} { incr tied; continue }
      regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[$mterm getName]" _ stem
      set name slice_in_$stem
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[clock_beside $iterm]
      $buffer setPlacementStatus PLACED
      set short [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $short
      [$buffer findITerm X] connect $short
      [$buffer findITerm A] connect $net
      lappend buffers $buffer
      incr count
    }
  }
  puts "slice input buffers: $count placed, $tied inputs held by tie cells left alone"
  if {$count == 0} { error "no slice input got a buffer" }
  global_connect
  foreach buffer $buffers {
    foreach supply {VDD VSS} {
      if {[[$buffer findITerm $supply] getNet] eq "NULL"} { error "[$buffer getName]/$supply is not connected" }
    }
  }
}
slice_input_buffers
