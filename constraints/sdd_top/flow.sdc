# sdd_top constraints of the layout flow (ps, fF): functional mode, with the hold check that
# shift mode puts on rst_n. The flow repairs in functional mode only.
source constraints/sdd_top/func.sdc

# Shift mode times rst_n like any input on clk, with a minimum delay of 0 against the
# registers' mean clock arrival, and its first synchronizer stage then missed hold at FF by
# 3.3 ps. Functional mode has no hold check on rst_n, so the flow adds shift's here.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$main_reference -min 0 [get_ports rst_n]

# Shift mode also holds the scan ports to a minimum delay of 0 against their clock's reference,
# where functional mode has no hold check on them. With the spine 10.26 um nearer the south
# edge, the stepping's scan_in[34] reached its chain's first flop 3.3 ps early at FF in shift
# (run step-top-route-2), so the flow repairs these checks as well.
set register_scan_inputs [get_ports {scan_in[36]}]
set register_scan_outputs [get_ports {scan_out[36]}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set_input_delay {*}$main_reference -min 0 [get_ports $main_scan_inputs]
set_output_delay {*}$main_reference -min 0 [get_ports $main_scan_outputs]
set_input_delay {*}$register_reference -min 0 $register_scan_inputs
set_output_delay {*}$register_reference -min 0 $register_scan_outputs
