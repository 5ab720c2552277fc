# Clock tree of a level, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/common/load.tcl

source $::env(FLOW_DIR)/common/clock_tree.tcl
global_connect

estimate_parasitics -placement
reload_constraints
report_stage 4_cts_tree

# Repair against the tree's real arrivals
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
save_stage
