# Port budgets from the built tree, then repair
# The SDC counts port delays from the mean clock arrival, which exists only once the tree is
# built, so we read it again here and run the repair that SKIP_CTS_REPAIR_TIMING held back.
# ORFS has unset SDC_FILE by now, so the path comes in as FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source_env_var_if_exists POST_CTS_CLOCK_TCL

repair_timing_helper
source $::env(PEAFOWL_ROOT)/flow/common/unchain_rebuffers.tcl
repair_timing_helper -hold
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
