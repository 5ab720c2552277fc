# Global route, with repair on the routed wires' estimate
source $::env(FLOW_DIR)/common/load.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_groute_congestion.rpt
estimate_parasitics -global_routing
reload_constraints
report_stage 5_1_groute_first

repair_design_all_nets
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose

# The repaired netlist routed again
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_groute
save_stage
