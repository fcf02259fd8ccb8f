# Scan chains, then the spare cells, which stay off the chains
source $::env(PEAFOWL_ROOT)/flow/common/scan_stitch.tcl
source $::env(PEAFOWL_ROOT)/flow/common/spare_cells.tcl
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/tie_share.tcl
