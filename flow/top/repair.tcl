# sdd_top repair after global placement
source $::env(FLOW_DIR)/common/load.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, then setup
repair_design_all_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

save_stage [file rootname $::env(STAGE_OUT)].def
