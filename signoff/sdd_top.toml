# Lane decoder top level: sign-off configuration
include = "signoff/sdd_top.limits.toml"
design = "designs/sdd_top.json"

# The engine's views come from its placed or routed layout (make abstract-engine).
[vars]
engine_views = "build/sdd_engine/abstract"

[files]
synth = "build/sdd_top/synth/synth.v"
def = "build/sdd_top/6_final.def"
gds = "build/sdd_top/6_final.gds"

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "sdd_engine"
lef = "$engine_views/sdd_engine.lef"
gds = "build/sdd_engine/6_final.gds"
lib = { slow = "$engine_views/sdd_engine_ss.lib", typical = "$engine_views/sdd_engine_tt.lib", fast = "$engine_views/sdd_engine_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sdd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_top/shift.sdc"]

# Crossings between clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.update_toggle"]
reason = "the configuration update toggle flips once per register write and is synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snapshot_request"]
reason = "the counter snapshot request is a level that stays high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_acknowledge"]
reason = "the snapshot acknowledge is a level that follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_main.copy_q"]
reason = "the main domain's reset state is read as a status bit in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg"]
reason = "held configuration, loaded into the clk-side copy only when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "held snapshot, read in reg_clk only after the synchronized acknowledge"

# Resets and test inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_in"]
modes = ["func"]
reason = "the tester holds the scan enable low and the scan inputs still in functional operation"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"
