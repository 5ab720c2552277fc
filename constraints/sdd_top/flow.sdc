# sdd_top constraints of the layout flow (ps, fF): functional mode, with the hold check that
# shift mode puts on rst_n. The flow repairs in functional mode only.
source constraints/sdd_top/func.sdc

# Shift mode times rst_n like any input on clk, with a minimum delay of 0 against the
# registers' mean clock arrival, and its first synchronizer stage then missed hold at FF by
# 3.3 ps. Functional mode has no hold check on rst_n, so the flow adds shift's here.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$main_reference -min 0 [get_ports rst_n]
