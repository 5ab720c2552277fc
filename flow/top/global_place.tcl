# sdd_top global placement
source $::env(FLOW_DIR)/common/load.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# The top's rows are mostly empty, so a density well above the average keeps each group
# of registers close to the partition pins and macros that it serves.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains
source $::env(FLOW_DIR)/top/scan_stitch.tcl
global_connect

save_stage [file rootname $::env(STAGE_OUT)].def
