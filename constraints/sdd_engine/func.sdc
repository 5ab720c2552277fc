# Decode engine, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
# scan_en is low in functional operation: every scan flop takes its functional data input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Boundary
# Views for the top level are written without the driver, which would enter every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Spine interface
# The engine registers every input at the edge and drives every output from a flop, while the
# spine's wires run up to 300 um, so the top gets 60% of the cycle on each side and the engine 40%.
# Inputs may change right at the edge, as in shift, so that one repair of hold serves both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 444 [get_ports {rst_n eng_phase* in_valid in_seq* in_data* cfg* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n eng_phase* in_valid in_seq* in_data* cfg* scan_in*}]
set_output_delay {*}$outside -max 444 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
