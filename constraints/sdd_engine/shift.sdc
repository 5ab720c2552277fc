# Decode engine, scan shift mode (ps, fF)

# Main clock, slowed for shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Boundary
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Tester interface
# scan_en is not held here: it falls for each capture and rises again before the next shift,
# so its tree to every scan flop and clock gate is timed like any other input. The capture
# edge runs at the shift clock, which times the functional paths at 10 ns as well.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_inputs [get_ports {rst_n eng_phase* in_valid in_seq* in_data* cfg* scan_en scan_in*}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
