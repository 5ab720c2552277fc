-y rtl/engine
-y rtl
-y rtl/sim
-y tests/engine
+libext+.sv
rtl/sdd_pkg.sv
rtl/engine/sdd_eng_pkg.sv
rtl/engine/sdd_dec_pkg.sv
tests/engine/sdd_engine_tb.sv
