# Timing ECO on a routed level: repair on extracted parasitics, route the changes, then fill
source $::env(FLOW_DIR)/common/load.tcl

set rules $::env(KIT)/rcx_patterns.rules
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
  source $::env(ROUTED_REPAIR_HOOK)
} else {
  extract_parasitics -ext_model_file $rules
  reload_constraints
  repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route
}

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose
save_stage
