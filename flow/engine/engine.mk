# Decode engine partition: synthesis, floorplan and placement

ENGINE := sdd_engine
E := $(BUILD)/$(ENGINE)
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(ENGINE).json"))["files"]))')
ENGINE_SDC := constraints/$(ENGINE)/func.sdc
ENGINE_LOAD := flow/common/load.tcl $(ENGINE_SDC)
# Both revisions are laid out from the base's netlist
ES := $(BASE_BUILD)/$(ENGINE)/synth
ENGINE_ROWS_base := 557
ENGINE_ROWS_stepping := 519

# $(1) script, $(2) input, $(3) output database, $(4) further settings
engine_layout = $(call layout_env,$(ENGINE)) NETLIST=$(ES)/synth.v FLOW_SDC=$(ENGINE_SDC) \
                STAGE_IN=$(E)/$(2) STAGE_OUT=$(E)/$(3) $(4) $(LAYOUT) flow/$(1) > $(E)/logs/$(notdir $(basename $(3))).log 2>&1 \
                || { tail -20 $(E)/logs/$(notdir $(basename $(3))).log; exit 1; }

.PHONY: synth-engine floorplan-engine pins-engine grid-engine scan-engine place-engine \
        early-engine abstract-engine equivalence-engine congestion-engine netlist-engine

ifeq ($(REVISION),base)
synth-engine:
	@mkdir -p $(E)/logs
	$(call stage,$(ES)/1_synth.stamp,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl,$(ES)/synth.v,\
	  env SYNTH_TOP=$(ENGINE) SYNTH_OUT=$(ES) SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	  SYNTH_RESET=rst_n SYNTH_CLOCK_GATES="*u_icg" $(SYNTHESIZE) > $(E)/logs/synth.log 2>&1 \
	  || { tail -20 $(E)/logs/synth.log; exit 1; })
	@grep -h "FLOW-040" $(E)/logs/synth.log || true
else
synth-engine:
	@mkdir -p $(E)/logs
	$(MAKE) --no-print-directory REVISION=base synth-engine
endif

floorplan-engine: synth-engine
	$(call stage,$(E)/2_1_floorplan.stamp,$(ES)/1_synth.stamp $(ENGINE_LOAD) flow/engine/floorplan.tcl,\
	  $(E)/2_1_floorplan.odb,$(call engine_layout,engine/floorplan.tcl,synth/synth.v,2_1_floorplan.odb,ENGINE_ROWS=$(ENGINE_ROWS_$(REVISION))))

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

# Abstract of the routed engine for the top level: LEF, and Liberty views for SS, FF and TT,
# each written in a session of its own from the constraints without the port driver
engine_abstract = $(call engine_layout,engine/abstract.tcl,6_final.odb,abstract/$(1).odb,\
                  CLOCK_TREE_BUILT=1 ABSTRACT_CORNER=$(1) ABSTRACT_SPEF=$(E)/6_final.spef KIT_LIB="$(2)")

abstract-engine: final-engine
	@mkdir -p $(E)/abstract
	$(call stage,$(E)/abstract/ss.stamp,$(E)/6_final.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(E)/abstract/$(ENGINE).lef $(E)/abstract/$(ENGINE)_ss.lib,$(call engine_abstract,ss,$(KIT_LIB_SS)))
	$(call stage,$(E)/abstract/ff.stamp,$(E)/6_final.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(E)/abstract/$(ENGINE)_ff.lib,$(call engine_abstract,ff,$(KIT_LIB_FF)))
	$(call stage,$(E)/abstract/tt.stamp,$(E)/6_final.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(E)/abstract/$(ENGINE)_tt.lib,$(call engine_abstract,tt,$(KIT_LIB_TT)))
	@ls -l $(E)/abstract/*.lef $(E)/abstract/*.lib

# The routed netlist against the RTL, in functional mode: scan_en held low, scan_out left out
netlist-engine: final-engine
	$(call stage,$(E)/6_final_netlist.stamp,$(E)/6_final.stamp $(ENGINE_LOAD) flow/common/netlist.tcl,\
	  $(E)/equivalence/in/net.v,\
	  $(call engine_layout,common/netlist.tcl,6_final.odb,6_final_netlist.odb,\
	  NETLIST_OUT=$(E)/6_final_netlist.v FUNCTIONAL_OUT=$(E)/equivalence/in/net.v SCAN_OUTPUTS="scan_out*"))

equivalence-engine: netlist-engine
	$(call stage,$(E)/equivalence/equivalence.stamp,$(E)/6_final_netlist.stamp $(ENGINE_RTL) $(EQUIVALENCE_SCRIPT),\
	  $(E)/equivalence/report.json,\
	  $(EQUIVALENCE) $(ENGINE) $(E)/equivalence $(ES)/stages "$(ENGINE_RTL)" > $(E)/logs/equivalence.log 2>&1 \
	  || { tail -20 $(E)/logs/equivalence.log; exit 1; })


# Clock tree and routing, repaired at the slow and fast corners together
ENGINE_CORNERS := KIT_LIB_FAST="$(KIT_LIB_FF)" HOLD_MARGIN=10
ENGINE_CTS := CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
              CTS_MAX_SLEW=45 CTS_MAX_SKEW=20 \
              SRAM_CLOCK_BUFFER=BUFx8_ASAP7_75t_L SRAM_BRANCH_BUFFER=BUFx12f_ASAP7_75t_L \
              SRAM_CLOCK_LEAD=60 SRAM_CLOCK_MAX_SLEW=80 SRAM_BRANCH_REACH=160
ENGINE_ROUTED := $(ENGINE_CORNERS) CLOCK_TREE_BUILT=1 SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 LAYER_ADJUSTMENT=0.25

.PHONY: cts-engine groute-engine route-engine eco-engine final-engine gds-engine

cts-engine: place-engine
	$(call stage,$(E)/4_cts.stamp,$(E)/3_place.stamp $(ENGINE_LOAD) flow/common/clock_tree.tcl flow/common/cts.tcl,\
	  $(E)/4_cts.odb,$(call engine_layout,common/cts.tcl,3_place.odb,4_cts.odb,$(ENGINE_CORNERS) $(ENGINE_CTS)))
	@grep -h "^4_cts" $(E)/logs/4_cts.log || true

groute-engine: cts-engine
	$(call stage,$(E)/5_1_groute.stamp,$(E)/4_cts.stamp $(ENGINE_LOAD) flow/common/groute.tcl,\
	  $(E)/5_1_groute.odb,$(call engine_layout,common/groute.tcl,4_cts.odb,5_1_groute.odb,$(ENGINE_ROUTED)))
	@grep -h "^5_1_groute" $(E)/logs/5_1_groute.log || true

route-engine: groute-engine
	$(call stage,$(E)/5_2_route.stamp,$(E)/5_1_groute.stamp $(ENGINE_LOAD) flow/common/droute.tcl,\
	  $(E)/5_2_route.odb,$(call engine_layout,common/droute.tcl,5_1_groute.odb,5_2_route.odb,$(ENGINE_ROUTED)))
	@grep -h "DRT-0199\|violations" $(E)/logs/5_2_route.log | tail -3 || true

eco-engine: route-engine
	$(call stage,$(E)/5_3_eco.stamp,$(E)/5_2_route.stamp $(ENGINE_LOAD) flow/common/eco.tcl $(ROUTED_REPAIR),\
	  $(E)/5_3_eco.odb,$(call engine_layout,common/eco.tcl,5_2_route.odb,5_3_eco.odb,$(ENGINE_ROUTED) ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=5))

final-engine: eco-engine
	$(call stage,$(E)/6_final.stamp,$(E)/5_3_eco.stamp $(ENGINE_LOAD) constraints/$(ENGINE)/shift.sdc flow/common/final.tcl,\
	  $(E)/6_final.def $(E)/6_final.v $(E)/6_final.spef,\
	  $(call engine_layout,common/final.tcl,5_3_eco.odb,6_final.odb,$(ENGINE_ROUTED) KIT_LIB_TYPICAL="$(KIT_LIB_TT)"))
	@grep -h "^6_final" $(E)/logs/6_final.log || true

gds-engine: final-engine
	$(call stage,$(E)/6_gds.stamp,$(E)/6_final.stamp scripts/def2gds.py,$(E)/6_final.gds,\
	  $(STREAM) -rd def=$(E)/6_final.def -rd out=$(E)/6_final.gds -rd lefs="$(KIT_LEF)" \
	  -rd gds="$(KIT_GDS)" -rd abstract="fakeram7_64x256" > $(E)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(E)/logs/6_gds.log; exit 1; })

# Release 1.1: the scan enable's hold in scan shift, as an ECO on the released engine. The
# scan enable's port net gets a buffer in front of each load that is not one, and a
# scan-enable pin that misses hold gets buffers in front of it (flow/common/shift_hold_repair.tcl).
# Every released cell stays where it is; the ECO'd engine builds in eco/ with views of its own,
# which the ECO'd top is timed and merged with. The released views stay the released top's.
EE := $(E)/eco
ENGINE_SHIFT_SDC := constraints/$(ENGINE)/shift.sdc
# $(1) script, $(2) input database, $(3) output database in eco/, $(4) further settings
eco_engine_layout = $(call layout_env,$(ENGINE)) BUILD_DIR=$(EE) NETLIST=$(ES)/synth.v FLOW_SDC=$(ENGINE_SDC) \
                    STAGE_IN=$(2) STAGE_OUT=$(EE)/$(3) $(4) $(LAYOUT) flow/$(1) > $(EE)/logs/$(notdir $(basename $(3))).log 2>&1 \
                    || { tail -20 $(EE)/logs/$(notdir $(basename $(3))).log; exit 1; }

.PHONY: eco-shift-hold-engine eco-final-engine eco-gds-engine eco-abstract-engine eco-slack-engine \
        eco-check-engine eco-netlist-engine eco-equivalence-engine eco-scan-shift-engine

eco-shift-hold-engine: final-engine
	@mkdir -p $(EE)/logs
	$(call stage,$(EE)/1_shift_hold.stamp,$(E)/6_final.stamp $(ENGINE_LOAD) $(ENGINE_SHIFT_SDC) flow/common/shift_hold_repair.tcl,\
	  $(EE)/1_shift_hold.odb,$(call eco_engine_layout,common/shift_hold_repair.tcl,$(E)/6_final.odb,1_shift_hold.odb,\
	  $(ENGINE_ROUTED) FLOW_SDC=$(ENGINE_SHIFT_SDC) SHIFT_HOLD_MARGIN=10 SHIFT_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
	  SHIFT_HOLD_STEP=15 PORT_BUFFER_PORTS=scan_en))
	@grep -h "^shift hold repair" $(EE)/logs/1_shift_hold.log || true

eco-final-engine: eco-shift-hold-engine
	$(call stage,$(EE)/6_final.stamp,$(EE)/1_shift_hold.stamp $(ENGINE_LOAD) $(ENGINE_SHIFT_SDC) flow/common/final.tcl,\
	  $(EE)/6_final.def $(EE)/6_final.v $(EE)/6_final.spef,\
	  $(call eco_engine_layout,common/final.tcl,$(EE)/1_shift_hold.odb,6_final.odb,$(ENGINE_ROUTED) KIT_LIB_TYPICAL="$(KIT_LIB_TT)"))
	@grep -h "^6_final" $(EE)/logs/6_final.log || true

eco-gds-engine: eco-final-engine
	$(call stage,$(EE)/6_gds.stamp,$(EE)/6_final.stamp scripts/def2gds.py,$(EE)/6_final.gds,\
	  $(STREAM) -rd def=$(EE)/6_final.def -rd out=$(EE)/6_final.gds -rd lefs="$(KIT_LEF)" \
	  -rd gds="$(KIT_GDS)" -rd abstract="fakeram7_64x256" > $(EE)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(EE)/logs/6_gds.log; exit 1; })

# The ECO'd engine's LEF and views, one corner a session, as the released engine's
eco_engine_abstract = $(call eco_engine_layout,engine/abstract.tcl,$(EE)/6_final.odb,abstract/$(1).odb,\
                      CLOCK_TREE_BUILT=1 ABSTRACT_CORNER=$(1) ABSTRACT_SPEF=$(EE)/6_final.spef KIT_LIB="$(2)")
eco-abstract-engine: eco-final-engine
	@mkdir -p $(EE)/abstract
	$(call stage,$(EE)/abstract/ss.stamp,$(EE)/6_final.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(EE)/abstract/$(ENGINE).lef $(EE)/abstract/$(ENGINE)_ss.lib,$(call eco_engine_abstract,ss,$(KIT_LIB_SS)))
	$(call stage,$(EE)/abstract/ff.stamp,$(EE)/6_final.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(EE)/abstract/$(ENGINE)_ff.lib,$(call eco_engine_abstract,ff,$(KIT_LIB_FF)))
	$(call stage,$(EE)/abstract/tt.stamp,$(EE)/6_final.stamp $(ENGINE_LOAD) flow/engine/abstract.tcl,\
	  $(EE)/abstract/$(ENGINE)_tt.lib,$(call eco_engine_abstract,tt,$(KIT_LIB_TT)))
	@ls -l $(EE)/abstract/*.lef $(EE)/abstract/*.lib

# The released engine's checks, on the ECO'd engine
eco-slack-engine: eco-final-engine
	python3 scripts/check_slack.py eco_sdd_engine $(EE)/reports/6_final_slack.txt

eco-check-engine: eco-final-engine
	python3 scripts/check_targets.py --level engine --revision $(REVISION) --def $(EE)/6_final.def --lef $(KIT_LEF) \
	  --settings flow/engine/place.tcl flow/engine/engine.mk

eco-netlist-engine: eco-final-engine
	$(call stage,$(EE)/6_final_netlist.stamp,$(EE)/6_final.stamp $(ENGINE_LOAD) flow/common/netlist.tcl,\
	  $(EE)/equivalence/in/net.v,\
	  $(call eco_engine_layout,common/netlist.tcl,$(EE)/6_final.odb,6_final_netlist.odb,\
	  NETLIST_OUT=$(EE)/6_final_netlist.v FUNCTIONAL_OUT=$(EE)/equivalence/in/net.v SCAN_OUTPUTS="scan_out*"))

eco-equivalence-engine: eco-netlist-engine
	$(call stage,$(EE)/equivalence/equivalence.stamp,$(EE)/6_final_netlist.stamp $(ENGINE_RTL) $(EQUIVALENCE_SCRIPT),\
	  $(EE)/equivalence/report.json,\
	  $(EQUIVALENCE) $(ENGINE) $(EE)/equivalence $(ES)/stages "$(ENGINE_RTL)" > $(EE)/logs/equivalence.log 2>&1 \
	  || { tail -20 $(EE)/logs/equivalence.log; exit 1; })

eco-scan-shift-engine: eco-final-engine
	$(MAKE) --no-print-directory scan-shift-engine ENGINE_NETLIST=$(EE)/6_final.v
