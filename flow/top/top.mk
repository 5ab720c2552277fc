# Top level sdd_top: synthesis, floorplan and placement

TOP := sdd_top
T := $(BUILD)/$(TOP)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
TOP_SDC := constraints/$(TOP)/func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)/shift.sdc
# The layout flow's: functional mode with shift's hold check on rst_n
TOP_FLOW_SDC := constraints/$(TOP)/flow.sdc
TOP_LOAD := flow/common/load.tcl
# Both revisions are laid out from the base's netlist
TS := $(BASE_BUILD)/$(TOP)/synth

# The engine is a macro here, from the views of its placed layout. Synthesis reads the
# Liberty view in place of the engine's RTL.
ENGINE_ABSTRACT ?= $(BUILD)/sdd_engine/abstract
ENGINE_LEF ?= $(ENGINE_ABSTRACT)/sdd_engine.lef
ENGINE_LIB_SS ?= $(ENGINE_ABSTRACT)/sdd_engine_ss.lib
ENGINE_LIB_FF ?= $(ENGINE_ABSTRACT)/sdd_engine_ff.lib
ENGINE_LIB_TT ?= $(ENGINE_ABSTRACT)/sdd_engine_tt.lib
TOP_ABSTRACT_TARGET ?= abstract-engine
TOP_SYNTH_RTL := $(filter-out rtl/engine/%,$(TOP_RTL))

TOP_LEF = $(KIT_LEF) $(KIT)/lef/fakeram_256x128.lef $(ENGINE_LEF)
TOP_LIB_SS = $(KIT_LIB_SS) $(KIT_LIB_DIR)/fakeram_256x128.lib $(ENGINE_LIB_SS)

top_layout = $(call layout_env,$(TOP)) KIT_LEF="$(TOP_LEF)" KIT_LIB="$(TOP_LIB_SS)" \
             NETLIST=$(TS)/synth.v FLOW_SDC=$(TOP_FLOW_SDC) STAGE_IN=$(T)/$(2) STAGE_OUT=$(T)/$(3) $(4) \
             $(LAYOUT) flow/top/$(1) > $(T)/logs/$(basename $(3)).log 2>&1 \
             || { tail -20 $(T)/logs/$(basename $(3)).log; exit 1; }

.PHONY: synth-top floorplan-top taps-top grid-top pins-top scan-top global-top repair-top \
        place-top early-top check-top

ifeq ($(REVISION),base)
synth-top: $(TOP_ABSTRACT_TARGET)
	@mkdir -p $(T)/logs
	$(call stage,$(TS)/stamp,$(TOP_SYNTH_RTL) $(TOP_SDC) $(ENGINE_LIB_SS) tools/synth.tcl,$(TS)/synth.v,\
	  env SYNTH_TOP=$(TOP) SYNTH_OUT=$(TS) SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_RESET="rst_n reg_rst_n" SYNTH_CLOCK_GATES="*u_icg *u_bypass" \
	  $(let KIT_LEF,$(TOP_LEF),$(let KIT_LIB_SS,$(TOP_LIB_SS),$(SYNTHESIZE))) > $(T)/logs/synth.log 2>&1 \
	  || { tail -20 $(T)/logs/synth.log; exit 1; })
	@grep -h "FLOW-040" $(T)/logs/synth.log || true
else
synth-top: $(TOP_ABSTRACT_TARGET)
	@mkdir -p $(T)/logs
	$(MAKE) --no-print-directory REVISION=base synth-top
endif

floorplan-top: synth-top
	$(call stage,$(T)/1_floorplan.stamp,$(TS)/stamp $(ENGINE_LEF) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_LOAD) flow/top/floorplan.tcl,\
	  $(T)/1_floorplan.odb,$(call top_layout,floorplan.tcl,synth/synth.v,1_floorplan.odb))
	@grep -h "^die" $(T)/logs/1_floorplan.log || true

taps-top: floorplan-top
	$(call stage,$(T)/2_taps.stamp,$(T)/1_floorplan.stamp flow/top/taps.tcl,\
	  $(T)/2_taps.odb,$(call top_layout,taps.tcl,1_floorplan.odb,2_taps.odb))

grid-top: taps-top
	$(call stage,$(T)/3_grid.stamp,$(T)/2_taps.stamp flow/top/grid.tcl,\
	  $(T)/3_grid.odb,$(call top_layout,grid.tcl,2_taps.odb,3_grid.odb))

# The stepping's partitions are this much shorter (um), and its spine this much lower
PARTITION_SHRINK := $(shell python3 -c "print(round(($(ENGINE_ROWS_base) - $(ENGINE_ROWS_stepping)) * 0.27, 3))")

ifeq ($(REVISION),base)
pins-top: grid-top
	$(call stage,$(T)/4_pins.stamp,$(T)/3_grid.stamp flow/top/pins.tcl,\
	  $(T)/4_pins.odb $(T)/4_pins.pins,$(call top_layout,pins.tcl,3_grid.odb,4_pins.odb,PARTITION_SHRINK=$(PARTITION_SHRINK)))
else
BASE_PINS := $(BASE_BUILD)/$(TOP)/4_pins.pins
pins-top: grid-top
	$(MAKE) --no-print-directory REVISION=base pins-top
	$(call stage,$(T)/4_pins.stamp,$(T)/3_grid.stamp $(BASE_PINS) flow/top/pins.tcl,\
	  $(T)/4_pins.odb $(T)/4_pins.pins,$(call top_layout,pins.tcl,3_grid.odb,4_pins.odb,PARTITION_SHRINK=$(PARTITION_SHRINK) BASE_PINS=$(BASE_PINS)))
endif

scan-top: pins-top
	$(call stage,$(T)/5_scan.stamp,$(T)/4_pins.stamp flow/top/scan.tcl,\
	  $(T)/5_scan.odb,$(call top_layout,scan.tcl,4_pins.odb,5_scan.odb))
	@grep -h "^scan flops" $(T)/logs/5_scan.log || true

global-top: scan-top
	$(call stage,$(T)/6_global.stamp,$(T)/5_scan.stamp flow/top/global_place.tcl flow/top/scan_stitch.tcl,\
	  $(T)/6_global.odb,$(call top_layout,global_place.tcl,5_scan.odb,6_global.odb))
	@grep -h "^scan_stitch" $(T)/logs/6_global.log || true

repair-top: global-top
	$(call stage,$(T)/7_repair.stamp,$(T)/6_global.stamp flow/top/repair.tcl,\
	  $(T)/7_repair.odb,$(call top_layout,repair.tcl,6_global.odb,7_repair.odb))

place-top: repair-top
	$(call stage,$(T)/8_place.stamp,$(T)/7_repair.stamp flow/top/detail_place.tcl,\
	  $(T)/8_place.odb $(T)/8_place.def,$(call top_layout,detail_place.tcl,7_repair.odb,8_place.odb))
	@cat $(T)/8_place.summary.txt

early-top: place-top
	signoff run signoff/$(TOP).toml --early $(T)/8_place.def

check-top: final-top
	python3 scripts/check_targets.py --level top --revision $(REVISION) --def $(T)/6_final.def --lef $(TOP_LEF) \
	  --settings flow/top/global_place.tcl flow/top/repair.tcl flow/top/detail_place.tcl flow/top/top.mk

# Clock tree and routing, repaired at the slow and fast corners together. The partitions are
# clock sinks whose insertion delay comes from their Liberty views.
TOP_LIB_FF = $(KIT_LIB_FF) $(KIT_LIB_DIR)/fakeram_256x128.lib $(ENGINE_LIB_FF)
TOP_LIB_TT = $(KIT_LIB_TT) $(KIT_LIB_DIR)/fakeram_256x128.lib $(ENGINE_LIB_TT)
TOP_CORNERS := KIT_LIB_FAST="$(TOP_LIB_FF)" HOLD_MARGIN=10
TOP_CTS := CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
           CTS_MAX_SLEW=45 CTS_MAX_SKEW=20 SRAM_CLOCK_BUFFER=BUFx8_ASAP7_75t_L SRAM_BRANCH_BUFFER=BUFx12f_ASAP7_75t_L \
           SRAM_CLOCK_LEAD=60 SRAM_CLOCK_MAX_SLEW=80 SRAM_BRANCH_REACH=160 PORT_CLOCK_BALANCE=20 \
           PORT_CLOCK_EARLY=32
TOP_ROUTED := $(TOP_CORNERS) CLOCK_TREE_BUILT=1 SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M5-M7 LAYER_ADJUSTMENT=0.2
TOP_ROUTE_INPUTS := $(TOP_LOAD) $(TOP_SDC) $(TOP_FLOW_SDC) $(ENGINE_LIB_FF)

.PHONY: cts-top groute-top route-top eco-top trim-top final-top gds-top macro-walls-top partition-feed-top partition-drop-top

cts-top: place-top
	$(call stage,$(T)/9_cts.stamp,$(T)/8_place.stamp $(TOP_ROUTE_INPUTS) flow/common/clock_tree.tcl flow/common/port_clocks.tcl flow/common/cts.tcl,\
	  $(T)/9_cts.odb,$(call top_layout,../common/cts.tcl,8_place.odb,9_cts.odb,$(TOP_CORNERS) $(TOP_CTS)))
	@grep -h "^4_cts" $(T)/logs/9_cts.log || true

groute-top: cts-top
	$(call stage,$(T)/10_groute.stamp,$(T)/9_cts.stamp $(TOP_ROUTE_INPUTS) flow/common/groute.tcl,\
	  $(T)/10_groute.odb,$(call top_layout,../common/groute.tcl,9_cts.odb,10_groute.odb,$(TOP_ROUTED)))
	@grep -h "^5_1_groute" $(T)/logs/10_groute.log || true

route-top: groute-top
	$(call stage,$(T)/11_route.stamp,$(T)/10_groute.stamp $(TOP_ROUTE_INPUTS) flow/common/droute.tcl,\
	  $(T)/11_route.odb,$(call top_layout,../common/droute.tcl,10_groute.odb,11_route.odb,$(TOP_ROUTED)))
	@grep -h "DRT-0199" $(T)/logs/11_route.log | tail -1 || true

eco-top: route-top
	$(call stage,$(T)/12_eco.stamp,$(T)/11_route.stamp $(TOP_ROUTE_INPUTS) flow/common/eco.tcl $(ROUTED_REPAIR),\
	  $(T)/12_eco.odb,$(call top_layout,../common/eco.tcl,11_route.odb,12_eco.odb,$(TOP_ROUTED) ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=35))

# Hold buffers that the estimates put on paths which then miss setup come off again where
# the routed extraction shows hold to spare (flow/common/trim_hold.tcl)
trim-top: eco-top
	$(call stage,$(T)/13_trim.stamp,$(T)/12_eco.stamp $(TOP_ROUTE_INPUTS) flow/common/trim_hold.tcl,\
	  $(T)/13_trim.odb,$(call top_layout,../common/trim_hold.tcl,12_eco.odb,13_trim.odb,$(TOP_ROUTED) TRIM_HOLD_KEEP=15))
	@grep -h "^trim hold" $(T)/logs/13_trim.log || true

final-top: trim-top
	$(call stage,$(T)/6_final.stamp,$(T)/13_trim.stamp $(TOP_ROUTE_INPUTS) $(ENGINE_LIB_TT) $(TOP_SHIFT_SDC) flow/common/final.tcl,\
	  $(T)/6_final.def $(T)/6_final.v $(T)/6_final.spef,\
	  $(call top_layout,../common/final.tcl,13_trim.odb,6_final.odb,$(TOP_ROUTED) KIT_LIB_TYPICAL="$(TOP_LIB_TT)"))
	@grep -h "^6_final" $(T)/logs/6_final.log || true

gds-top: final-top gds-engine
	$(call stage,$(T)/6_gds.stamp,$(T)/6_final.stamp $(E)/6_gds.stamp scripts/def2gds.py,$(T)/6_final.gds,\
	  $(STREAM) -rd def=$(T)/6_final.def -rd out=$(T)/6_final.gds -rd lefs="$(TOP_LEF)" \
	  -rd gds="$(KIT_GDS) $(E)/6_final.gds" -rd abstract="fakeram7_64x256 fakeram_256x128" > $(T)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(T)/logs/6_gds.log; exit 1; })

# The reorder memories' walls: the kit's abstract puts pins 24 nm from its own supply bars, and
# this holds the block's own M4 clear of them (signoff/pending, sdd_top:drc:rule/M4.S.2)
macro-walls-top: gds-top
	python3 scripts/check_macro_walls.py --gds $(T)/6_final.gds --def $(T)/6_final.def \
	  --lef $(KIT)/lef/fakeram_256x128.lef --macro fakeram_256x128

# The partitions' supply feed: a via wherever a top strap crosses a partition's supply pin. It
# stands in for the ir check at the partitions, which takes each one as a single node
# (signoff/pending, sdd_top*:ir).
partition-feed-top: final-top abstract-engine
	python3 scripts/check_partition_feed.py --def $(T)/6_final.def --lef $(E)/abstract/$(ENGINE).lef --macro $(ENGINE)

# The top's drop from its feed points to the partitions' supply pins, each partition drawing the
# power of its own sign-off run. It stands in for the ir check at the partitions.
partition-drop-top: final-top abstract-engine
	python3 scripts/partition_drop.py --def $(T)/6_final.def --lef $(E)/abstract/$(ENGINE).lef --macro $(ENGINE) \
	  --sources signoff/$(TOP)$(SIGNOFF_CONFIG).toml --power-report $(BASE_BUILD)/signoff/$(ENGINE)$(SIGNOFF_CONFIG)/report.json \
	  --rc $(KIT)/setRC.tcl --tech-lef $(firstword $(KIT_LEF))

# Flat timing of the routed levels together, a session for each mode and corner
FLAT ?= $(BUILD)/flat
# The routed top that flat timing reads
FLAT_TOP ?= $(T)
# The routed engine that flat timing reads
FLAT_ENGINE ?= $(E)
flat_session = env KIT=$(KIT) KIT_LEF="$(KIT_LEF) $(KIT)/lef/fakeram_256x128.lef" KIT_LIB="$(1) $(KIT_LIB_DIR)/fakeram_256x128.lib" \
               FLAT_CORNER=$(2) FLAT_MODE=$(3) FLOW_SDC=constraints/$(TOP)/$(3).sdc \
               TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP)/6_final.spef \
               ENGINE_NETLIST=$(FLAT_ENGINE)/6_final.v ENGINE_SPEF=$(FLAT_ENGINE)/6_final.spef FLAT_OUT=$(FLAT)/$(3)_$(2) \
               TOP_REGISTERS=$(FLAT_TOP)/reports/port_registers.txt ENGINE_REGISTERS=$(FLAT_ENGINE)/reports/port_registers.txt \
               $(LAYOUT) flow/common/flat_timing.tcl > $(FLAT)/$(3)_$(2).log 2>&1 \
               || { tail -20 $(FLAT)/$(3)_$(2).log; exit 1; }

.PHONY: flat-timing
flat-timing: final-top final-engine
	@mkdir -p $(FLAT)
	$(call stage,$(FLAT)/func_ss.stamp,$(FLAT_TOP)/6_final.stamp $(FLAT_ENGINE)/6_final.stamp $(TOP_SDC) flow/common/flat_timing.tcl,\
	  $(FLAT)/func_ss.summary.txt,$(call flat_session,$(KIT_LIB_SS),ss,func))
	$(call stage,$(FLAT)/func_ff.stamp,$(FLAT_TOP)/6_final.stamp $(FLAT_ENGINE)/6_final.stamp $(TOP_SDC) flow/common/flat_timing.tcl,\
	  $(FLAT)/func_ff.summary.txt,$(call flat_session,$(KIT_LIB_FF),ff,func))
	$(call stage,$(FLAT)/shift_ss.stamp,$(FLAT_TOP)/6_final.stamp $(FLAT_ENGINE)/6_final.stamp $(TOP_SHIFT_SDC) flow/common/flat_timing.tcl,\
	  $(FLAT)/shift_ss.summary.txt,$(call flat_session,$(KIT_LIB_SS),ss,shift))
	$(call stage,$(FLAT)/shift_ff.stamp,$(FLAT_TOP)/6_final.stamp $(FLAT_ENGINE)/6_final.stamp $(TOP_SHIFT_SDC) flow/common/flat_timing.tcl,\
	  $(FLAT)/shift_ff.summary.txt,$(call flat_session,$(KIT_LIB_FF),ff,shift))
	python3 scripts/check_flat_timing.py $(FLAT)

# The routed netlist against the RTL, in functional mode: scan_en and test_mode low, scan_out left out
.PHONY: netlist-top equivalence-top
netlist-top: final-top
	$(call stage,$(T)/6_final_netlist.stamp,$(T)/6_final.stamp $(TOP_LOAD) flow/common/netlist.tcl,\
	  $(T)/equivalence/in/net.v,\
	  $(call top_layout,../common/netlist.tcl,6_final.odb,6_final_netlist.odb,\
	  NETLIST_OUT=$(T)/6_final_netlist.v FUNCTIONAL_OUT=$(T)/equivalence/in/net.v SCAN_OUTPUTS="scan_out*"))

equivalence-top: netlist-top
	$(call stage,$(T)/equivalence/equivalence.stamp,$(T)/6_final_netlist.stamp $(TOP_SYNTH_RTL) $(EQUIVALENCE_SCRIPT),\
	  $(T)/equivalence/report.json,\
	  $(EQUIVALENCE_TOP) $(TOP) $(T)/equivalence $(TS)/stages "$(TOP_SYNTH_RTL)" > $(T)/logs/equivalence.log 2>&1 \
	  || { tail -20 $(T)/logs/equivalence.log; exit 1; })
