# Clock tree of a level, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/common/load.tcl

source $::env(FLOW_DIR)/common/clock_tree.tcl
global_connect

estimate_parasitics -placement
reload_constraints
report_stage 4_cts_tree

# Setup repair against the tree's arrivals. Hold waits for the global route: with the
# placement's wire estimates the top's hold repair put up to eleven buffers on sample
# inputs that the routed tree then passed with 65 ps to spare, and setup failed by them.
repair_design_all_nets
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
save_stage
