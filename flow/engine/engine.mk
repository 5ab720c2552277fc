# Decode engine partition: synthesis, floorplan and placement

ENGINE := sdd_engine
E := $(BUILD)/$(ENGINE)
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(ENGINE).json"))["files"]))')
ENGINE_SDC := constraints/$(ENGINE)/func.sdc
ENGINE_LOAD := flow/common/load.tcl $(ENGINE_SDC)

# $(1) script, $(2) input, $(3) output database, $(4) further settings
engine_layout = $(call layout_env,$(ENGINE)) NETLIST=$(E)/synth/synth.v FLOW_SDC=$(ENGINE_SDC) \
                STAGE_IN=$(E)/$(2) STAGE_OUT=$(E)/$(3) $(4) $(LAYOUT) flow/$(1) > $(E)/logs/$(notdir $(basename $(3))).log 2>&1 \
                || { tail -20 $(E)/logs/$(notdir $(basename $(3))).log; exit 1; }

.PHONY: synth-engine floorplan-engine pins-engine grid-engine scan-engine place-engine \
        early-engine abstract-engine equivalence-engine congestion-engine netlist-engine

synth-engine:
	@mkdir -p $(E)/logs
	$(call stage,$(E)/synth/1_synth.stamp,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl,$(E)/synth/synth.v,\
	  env SYNTH_TOP=$(ENGINE) SYNTH_OUT=$(E)/synth SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	  SYNTH_RESET=rst_n SYNTH_CLOCK_GATES="*u_icg" $(SYNTHESIZE) > $(E)/logs/synth.log 2>&1 \
	  || { tail -20 $(E)/logs/synth.log; exit 1; })
	@grep -h "FLOW-040" $(E)/logs/synth.log || true

floorplan-engine: synth-engine
	$(call stage,$(E)/2_1_floorplan.stamp,$(E)/synth/1_synth.stamp $(ENGINE_LOAD) flow/engine/floorplan.tcl,\
	  $(E)/2_1_floorplan.odb,$(call engine_layout,engine/floorplan.tcl,synth/synth.v,2_1_floorplan.odb))

pins-engine: floorplan-engine
	$(call stage,$(E)/2_2_pins.stamp,$(E)/2_1_floorplan.stamp $(ENGINE_LOAD) flow/engine/pins.tcl,\
	  $(E)/2_2_pins.odb,$(call engine_layout,engine/pins.tcl,2_1_floorplan.odb,2_2_pins.odb))

grid-engine: pins-engine
	$(call stage,$(E)/2_3_grid.stamp,$(E)/2_2_pins.stamp $(ENGINE_LOAD) flow/engine/grid.tcl,\
	  $(E)/2_3_grid.odb,$(call engine_layout,engine/grid.tcl,2_2_pins.odb,2_3_grid.odb))

scan-engine: grid-engine
	$(call stage,$(E)/2_4_scan.stamp,$(E)/2_3_grid.stamp $(ENGINE_LOAD) flow/engine/scan_swap.tcl,\
	  $(E)/2_4_scan.odb,$(call engine_layout,engine/scan_swap.tcl,2_3_grid.odb,2_4_scan.odb))

place-engine: scan-engine
	$(call stage,$(E)/3_place.stamp,$(E)/2_4_scan.stamp $(ENGINE_LOAD) flow/engine/place.tcl flow/engine/scan_stitch.tcl,\
	  $(E)/3_place.odb $(E)/3_place.def,$(call engine_layout,engine/place.tcl,2_4_scan.odb,3_place.odb))
	@grep -h "^placement:" $(E)/logs/3_place.log || true

congestion-engine: place-engine
	$(call stage,$(E)/3_congestion.stamp,$(E)/3_place.stamp $(ENGINE_LOAD) flow/engine/congestion.tcl,\
	  $(E)/reports/3_place_congestion.rpt,$(call engine_layout,engine/congestion.tcl,3_place.odb,3_congestion.odb,REPORT_HOOK=$(FAILING_PATHS)))
	@grep -h "^congestion:\|Total  *[0-9]" $(E)/logs/3_congestion.log || true

# Sign-off's early checks: constraints, exceptions and taps on the placed DEF
early-engine: place-engine
	signoff run signoff/$(ENGINE).toml --early $(E)/3_place.def

# Abstract of the placed engine for the top level: LEF, and Liberty views for SS, FF and TT,
# each written in a session of its own from the constraints without the port driver.
abstract-engine: place-engine
	@mkdir -p $(E)/abstract
	$(call stage,$(E)/abstract/ss.stamp,$(E)/3_place.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(E)/abstract/$(ENGINE).lef $(E)/abstract/$(ENGINE)_ss.lib,\
	  $(call engine_layout,engine/abstract.tcl,3_place.odb,abstract/ss.odb,ABSTRACT_CORNER=ss))
	$(call stage,$(E)/abstract/ff.stamp,$(E)/3_place.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(E)/abstract/$(ENGINE)_ff.lib,\
	  $(call engine_layout,engine/abstract.tcl,3_place.odb,abstract/ff.odb,ABSTRACT_CORNER=ff KIT_LIB="$(KIT_LIB_FF)"))
	$(call stage,$(E)/abstract/tt.stamp,$(E)/3_place.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(E)/abstract/$(ENGINE)_tt.lib,\
	  $(call engine_layout,engine/abstract.tcl,3_place.odb,abstract/tt.odb,ABSTRACT_CORNER=tt KIT_LIB="$(KIT_LIB_TT)"))
	@ls -l $(E)/abstract/*.lef $(E)/abstract/*.lib

# The placed netlist against the RTL, in functional mode: scan_en held low, scan_out left out
netlist-engine: place-engine
	$(call stage,$(E)/3_place_netlist.stamp,$(E)/3_place.stamp $(ENGINE_LOAD) flow/common/netlist.tcl,\
	  $(E)/3_place.v $(E)/equivalence/in/net.v,\
	  $(call engine_layout,common/netlist.tcl,3_place.odb,3_place_netlist.odb,\
	  NETLIST_OUT=$(E)/3_place.v FUNCTIONAL_OUT=$(E)/equivalence/in/net.v SCAN_OUTPUTS="scan_out*"))

equivalence-engine: netlist-engine
	$(call stage,$(E)/equivalence/equivalence.stamp,$(E)/3_place_netlist.stamp $(ENGINE_RTL) $(EQUIVALENCE_SCRIPT),\
	  $(E)/equivalence/report.json,\
	  $(EQUIVALENCE) $(ENGINE) $(E)/equivalence $(E)/synth/stages "$(ENGINE_RTL)" > $(E)/logs/equivalence.log 2>&1 \
	  || { tail -20 $(E)/logs/equivalence.log; exit 1; })

