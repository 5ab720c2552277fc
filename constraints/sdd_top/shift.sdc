# sdd_top scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]

# Ports on clk
# The tester drives every port, resets and test_mode included, synchronously to its clock.
# scan_en is not held here: it falls for each capture and rises again before the next shift,
# so its tree to every scan flop and clock gate is timed like any other input. The capture
# edge runs at the shift clock, which times the functional paths at 10 ns as well.
set main_inputs {rst_n smp_valid smp_data[*] scan_en test_mode}
set main_outputs {pay_valid pay_data[*]}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend main_inputs "scan_in\[$chain\]"
  lappend main_outputs "scan_out\[$chain\]"
}
set main_inputs [get_ports $main_inputs]
set main_outputs [get_ports $main_outputs]
set_input_delay {*}$main_reference -max 2000 $main_inputs
set_input_delay {*}$main_reference -min 0 $main_inputs
set_output_delay {*}$main_reference -max 2000 $main_outputs
set_output_delay {*}$main_reference -min 0 $main_outputs

# Ports on reg_clk
set register_inputs [get_ports {reg_rst_n rp_req rp_we rp_addr[*] rp_wdata[*] scan_in[36]}]
set register_outputs [get_ports {rp_ack rp_rdata[*] scan_out[36]}]
set_input_delay {*}$register_reference -max 2000 $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs
set_output_delay {*}$register_reference -max 2000 $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# scan_en and test_mode also reach the registers on reg_clk (chain 36 and the register reset),
# so their budget is given against reg_clk as well. From clk alone those paths would fall
# under the crossings' bound below, which has no hold check.
set both_domains [get_ports {scan_en test_mode}]
set_input_delay {*}$register_reference -max 2000 -add_delay $both_domains
set_input_delay {*}$register_reference -min 0 -add_delay $both_domains

# Crossings between clk and reg_clk
# Chains stay within one domain, so shifting never crosses. The functional crossings
# remain as paths and keep the bound of one period with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
