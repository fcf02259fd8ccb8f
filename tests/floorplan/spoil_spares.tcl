# A placed slice with its spare cells spoiled: every cluster but 2, 3 and 4 removed, one
# input of cluster 2 taken off its tie, the MUX2 of cluster 3 removed and an output of
# cluster 4 loaded
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

foreach inst [$block getInsts] {
  if {[regexp {^spare(\d+)_} [$inst getName] -> index] && $index ni {2 3 4}} { odb::dbInst_destroy $inst }
}

set nand [$block findInst spare2_nand0]
[$nand findITerm A] disconnect

odb::dbInst_destroy [$block findInst spare3_mux0]

set net [odb::dbNet_create $block spare4_probe]
[[$block findInst spare4_inv0] findITerm Y] connect $net
[[$block findInst spare4_inv1] findITerm A] disconnect
[[$block findInst spare4_inv1] findITerm A] connect $net

write_db $::env(SPOIL_OUT)
