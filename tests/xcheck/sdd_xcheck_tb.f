// Four-state reset check of sdd_top, read from the repository root with the kit's clock-gate and reset-bypass cells
--top-module sdd_xcheck_tb
rtl/sdd_pkg.sv
rtl/engine/sdd_eng_pkg.sv
rtl/engine/sdd_dec_pkg.sv
-y rtl
-y rtl/top
-y rtl/engine
-y rtl/sim
+libext+.sv
tests/xcheck/sdd_xcheck_tb.sv
