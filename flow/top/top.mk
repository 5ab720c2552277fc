# Top level sdd_top: synthesis, floorplan and placement

TOP := sdd_top
T := $(BUILD)/$(TOP)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
TOP_SDC := constraints/$(TOP)/func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)/shift.sdc
TOP_LOAD := flow/common/load.tcl

# The engine is a macro here, from the views of its placed layout. Synthesis reads the
# Liberty view in place of the engine's RTL.
ENGINE_ABSTRACT ?= $(BUILD)/sdd_engine/abstract
ENGINE_LEF ?= $(ENGINE_ABSTRACT)/sdd_engine.lef
ENGINE_LIB_SS ?= $(ENGINE_ABSTRACT)/sdd_engine_ss.lib
ENGINE_LIB_FF ?= $(ENGINE_ABSTRACT)/sdd_engine_ff.lib
TOP_ABSTRACT_TARGET ?= abstract-engine
TOP_SYNTH_RTL := $(filter-out rtl/engine/%,$(TOP_RTL))

TOP_LEF = $(KIT_LEF) $(KIT)/lef/fakeram_256x128.lef $(ENGINE_LEF)
TOP_LIB_SS = $(KIT_LIB_SS) $(KIT_LIB_DIR)/fakeram_256x128.lib $(ENGINE_LIB_SS)

top_layout = $(call layout_env,$(TOP)) KIT_LEF="$(TOP_LEF)" KIT_LIB="$(TOP_LIB_SS)" \
             NETLIST=$(T)/synth/synth.v FLOW_SDC=$(TOP_SDC) STAGE_IN=$(T)/$(2) STAGE_OUT=$(T)/$(3) \
             $(LAYOUT) flow/top/$(1) > $(T)/logs/$(basename $(3)).log 2>&1 \
             || { tail -20 $(T)/logs/$(basename $(3)).log; exit 1; }

.PHONY: synth-top floorplan-top taps-top grid-top pins-top scan-top global-top repair-top \
        place-top early-top check-top

synth-top: $(TOP_ABSTRACT_TARGET)
	@mkdir -p $(T)/logs
	$(call stage,$(T)/synth/stamp,$(TOP_SYNTH_RTL) $(TOP_SDC) $(ENGINE_LIB_SS) tools/synth.tcl,$(T)/synth/synth.v,\
	  env SYNTH_TOP=$(TOP) SYNTH_OUT=$(T)/synth SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_RESET="rst_n reg_rst_n" SYNTH_CLOCK_GATES="*u_icg" \
	  $(let KIT_LEF,$(TOP_LEF),$(let KIT_LIB_SS,$(TOP_LIB_SS),$(SYNTHESIZE))) > $(T)/logs/synth.log 2>&1 \
	  || { tail -20 $(T)/logs/synth.log; exit 1; })
	@grep -h "FLOW-040" $(T)/logs/synth.log || true

floorplan-top: synth-top
	$(call stage,$(T)/1_floorplan.stamp,$(T)/synth/stamp $(ENGINE_LEF) $(TOP_SDC) $(TOP_LOAD) flow/top/floorplan.tcl,\
	  $(T)/1_floorplan.odb,$(call top_layout,floorplan.tcl,synth/synth.v,1_floorplan.odb))
	@grep -h "^die" $(T)/logs/1_floorplan.log || true

taps-top: floorplan-top
	$(call stage,$(T)/2_taps.stamp,$(T)/1_floorplan.stamp flow/top/taps.tcl,\
	  $(T)/2_taps.odb,$(call top_layout,taps.tcl,1_floorplan.odb,2_taps.odb))

grid-top: taps-top
	$(call stage,$(T)/3_grid.stamp,$(T)/2_taps.stamp flow/top/grid.tcl,\
	  $(T)/3_grid.odb,$(call top_layout,grid.tcl,2_taps.odb,3_grid.odb))

pins-top: grid-top
	$(call stage,$(T)/4_pins.stamp,$(T)/3_grid.stamp flow/top/pins.tcl,\
	  $(T)/4_pins.odb,$(call top_layout,pins.tcl,3_grid.odb,4_pins.odb))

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

check-top: place-top
	python3 scripts/check_targets.py --level top --def $(T)/8_place.def --lef $(TOP_LEF) \
	  --settings flow/top/global_place.tcl flow/top/repair.tcl flow/top/detail_place.tcl
