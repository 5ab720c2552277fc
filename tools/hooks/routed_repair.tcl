# laypnr: repair on extracted wires in rounds, each routed and extracted again, bad rounds undone
reload_constraints
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $rules] \
  -design_args [list {*}$::env(REPAIR_DESIGN_ARGS)]
