// Top-level testbench of sdd_top, read from the repository root. The clock-gate and reset-bypass cells
// come from the kit:
//   verilator --binary --timing -j 4 -f tb/sdd_tb.f $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
//     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
//   obj_dir/Vsdd_tb +test=workload +period_ns=0.740
--top-module sdd_tb
rtl/sdd_pkg.sv
rtl/engine/sdd_eng_pkg.sv
rtl/engine/sdd_dec_pkg.sv
-y rtl
-y rtl/top
-y rtl/engine
-y rtl/sim
+libext+.sv
tb/sdd_tb.sv
