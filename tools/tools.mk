# Tool commands and their options; the Makefile reaches the tools only through these
THREADS ?= 4
# Synthesis, layout and equivalence run on a pinned thread count: a stage's result, and its
# signature, follow the count.
FLOW_THREADS := 8

# Synthesis; scan flops come only from the swap after the floorplan
SYNTH_EFFORT ?= medium
SYNTHESIZE = env SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
             SYNTH_DONT_USE="$(DONT_USE) SDF*" \
             SYNTH_LEF="$(KIT_LEF)" SYNTH_LIB="$(KIT_LIB_SS)" \
             gatesyn tools/synth.tcl

# Place and route; the stage script is the last word
ROUTED_REPAIR = tools/hooks/routed_repair.tcl
LAYOUT = env ESTIMATE_HOOK=tools/hooks/estimates.tcl ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR) REPAIR_DESIGN_ARGS=-case_ports laypnr -exit -no_splash -threads $(FLOW_THREADS)

# Repair of a functional ECO's gates on the placement's wires, and the repairs' settings, which
# the repair on extracted wires takes too (hooks of their own, outside tools/hooks, whose content
# every stage's signature holds)
ECO_LAYOUT_HOOKS = ECO_REPAIR_HOOK=tools/eco_repair.tcl ECO_REPAIR_CONFIG_HOOK=tools/eco_repair_config.tcl
ECO_REPAIR_FILES = tools/eco_repair.tcl tools/eco_repair_config.tcl

# Equivalence of a level: every clock of the level, scan held off
EQCHECK_WALL ?= 3600
EQCHECK_CLOCKS ?= 'clk'
EQCHECK_RESET ?= rst_n: 0
EQCHECK_RESET_CYCLES ?= 4
EQUIVALENCE_SCRIPT = tools/equivalence.sh
EQCHECK_CONSTANTS ?= scan_en: 0
EQCHECK_LIBS ?= $(KIT_LIB_SS)
# With two clocks the control rule is off: crossings are sign-off's crossings check
EQCHECK_CONTROL_RULE ?=
EQUIVALENCE = env EQCHECK_LIBS="$(EQCHECK_LIBS)" EQCHECK_THREADS=$(FLOW_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) \
              EQCHECK_CLOCKS="$(EQCHECK_CLOCKS)" EQCHECK_CONSTANTS="$(EQCHECK_CONSTANTS)" \
              EQCHECK_CONTROL_RULE=$(EQCHECK_CONTROL_RULE) \
              EQCHECK_RESET="$(EQCHECK_RESET)" EQCHECK_RESET_CYCLES=$(EQCHECK_RESET_CYCLES) tools/equivalence.sh

# The top level: both clocks and resets, test_mode off, the engines and SRAMs as boxes
EQUIVALENCE_TOP = env EQCHECK_LIBS="$(TOP_LIB_SS)" EQCHECK_THREADS=$(FLOW_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) \
                  EQCHECK_CLOCKS="'clk', 'reg_clk'" EQCHECK_CONSTANTS="scan_en: 0, test_mode: 0" \
                  EQCHECK_CONTROL_RULE=off EQCHECK_RESET="rst_n: 0, reg_rst_n: 0" \
                  EQCHECK_RESET_CYCLES=$(EQCHECK_RESET_CYCLES) tools/equivalence.sh

# Version lines for the signature of every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr -version 2>/dev/null; eqcheck --version 2>/dev/null)

# Report hooks sourced by the layout scripts
FAILING_PATHS = tools/hooks/failing_paths.tcl

# Simulation of a testbench file list in the four-state simulator
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BUILD)/simulator
# Netlist simulation with the kit's cell models, specify paths and timing checks off
SIMULATE_NETLIST = $(SIMULATE) -nospecify
# Four-state reset check
SIMULATE_XCHECK = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BUILD)/xcheck/cache
# The clock gate and the reset bypass gate are the cells that the RTL instantiates
SIMULATE_CELLS = $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
# A random start state for the design under test; \1 is the seed
RANDOM_START = --two-state=random:\1 --two-state-module sdd_top
