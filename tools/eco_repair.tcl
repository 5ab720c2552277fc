# laypnr: repair of a functional ECO's new gates on the placement's wires. The router's repair
# moves cells and, in its last steps, the clock tree; neither may change in an ECO.
source $::env(ECO_REPAIR_CONFIG_HOOK)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
