# Decode engine partition, stepping: sign-off configuration
include = "signoff/sdd_engine.limits.toml"
design = "designs/sdd_engine.json"

# The stepping is laid out again from the base's synthesized netlist.
[files]
synth = "build/sdd_engine/synth/synth.v"
def = "build/stepping/sdd_engine/6_final.def"
gds = "build/stepping/sdd_engine/6_final.gds"

# Against the routed base
[frozen]
start = "build/sdd_engine/6_final.def"
keep = ["ports", "pins", "pin_order"]
reason = "the stepping's partition is 38 rows shorter, so its outline, placement, clock tree and routing are its own; every pin lies on the south edge, which faces the spine, and keeps its shape and layer; logic is not kept because the scan chains are stitched again by location, which rewires 21,824 of the 22,424 scan inputs, and in the base's order the chains would take about five times the wire; the equiv and rtl checks hold the function to the same synthesized netlist and RTL"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Reorder memory of the top level, which the top-level testbench runs around the engine
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdd_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after placement; the RTL ties scan_out low"

# Port budgets of the spine interface
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.030, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
