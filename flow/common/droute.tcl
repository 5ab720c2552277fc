# Detailed route
source $::env(FLOW_DIR)/common/load.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
save_stage
