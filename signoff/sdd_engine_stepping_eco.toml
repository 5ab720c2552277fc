# Decode engine partition, stepping, release 1.1: sign-off configuration of the scan enable's ECO
# on the released layout
include = "signoff/sdd_engine.limits.toml"
design = "designs/sdd_engine.json"

# The stepping is laid out again from the base's synthesized netlist.
[files]
synth = "build/sdd_engine/synth/synth.v"
def = "build/stepping/sdd_engine/eco/6_final.def"
gds = "build/stepping/sdd_engine/eco/6_final.gds"

# Against the released layout. The ECO puts a buffer between the scan_en port and the one scan
# flop that the port met, and buffers in front of that flop's scan enable for hold in scan
# shift; every other cell, the clock tree, the pins and the outline stay.
[frozen]
start = "build/stepping/sdd_engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds buffers on the scan enable's net alone, in free sites, and routes the nets that they split again (the specification's plan of release 1.1)"

# The ECO's own targets (the specification's plan of release 1.1, ECO targets): no released
# cell moves, changes size or goes; one port buffer, the hold buffers of the pin that missed,
# and one buffer for each pin that held by less than one step above the margin; each buffer
# routes at most the net that it splits and its own again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 9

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
