# A routed level: the layout as sign-off reads it, extracted parasitics, netlist and reports
source $::env(FLOW_DIR)/common/load.tcl

set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)
# The DEF goes out before extraction, which drops the router's patches
write_def $out/6_final.def
write_verilog $out/6_final.v

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
reload_constraints
report_stage 6_final
report_clock_skew > $out/reports/6_final_skew.txt

source $::env(FLOW_DIR)/common/port_registers.tcl
save_stage
