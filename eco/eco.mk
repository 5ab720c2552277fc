# Release 1.1: the counters saturate, the configuration copy reloads after a write at the end
# of a main reset, and STATUS's synchronizer follows the main reset through a register reset, as a
# functional change on the released layouts. The released RTL and
# testbench stay as they are. The changes are patches, applied here to a copy, and the copy is
# synthesized for the patched netlist and its equivalence.

ECO := $(BASE_BUILD)/eco
ECO_SRC := $(ECO)/src
# The counters' change, the testbench's answers to the release's surviving mutants, the
# configuration copy's reload and STATUS's synchronizer, in this order
ECO_PATCHES := eco/counters_saturate.patch eco/mutant_tests.patch eco/config_reload.patch eco/status_sync.patch
ECO_DESIGN := designs/$(TOP)_eco.json
ECO_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_TOP_SYNTH_RTL := $(filter-out $(ECO_SRC)/rtl/engine/%,$(ECO_TOP_RTL))
ES_ECO := $(ECO)/synth
RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*))

.PHONY: eco-source synth-eco

# The patched copy of the RTL and testbench
eco-source:
	$(call stage,$(ECO)/source.stamp,$(RELEASED_SOURCES) $(ECO_PATCHES),$(ECO_SRC)/rtl/top/sdd_counters.sv,\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ \
	  $(foreach patch,$(ECO_PATCHES),&& patch -s -p1 -d $(ECO_SRC) < $(patch)))

# The patched top, synthesized as the released one was, against the same engine view; both
# revisions take the base's netlist
ifeq ($(REVISION),base)
synth-eco: eco-source $(TOP_ABSTRACT_TARGET)
	@mkdir -p $(ECO)/logs
	$(call stage,$(ES_ECO)/stamp,$(ECO_TOP_SYNTH_RTL) $(TOP_SDC) $(ENGINE_LIB_SS) tools/synth.tcl,$(ES_ECO)/synth.v,\
	  env SYNTH_TOP=$(TOP) SYNTH_OUT=$(ES_ECO) SYNTH_RTL="$(ECO_TOP_SYNTH_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_RESET="rst_n reg_rst_n" SYNTH_CLOCK_GATES="*u_icg *u_bypass" \
	  $(let KIT_LEF,$(TOP_LEF),$(let KIT_LIB_SS,$(TOP_LIB_SS),$(SYNTHESIZE))) > $(ECO)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO)/logs/synth.log; exit 1; })
else
synth-eco:
	$(MAKE) --no-print-directory REVISION=base synth-eco
endif

include eco/bench.mk

# The change laid into each revision's routed top. The registers whose next state the patches
# change are the five counters, the two ID bits of the read data register, the configuration
# copy's toggle synchronizer and last toggle seen, which leave the main reset, and STATUS's
# synchronizer, which leaves the register reset.
TE := $(T)/eco
ECO_REGISTERS := 'u_counters.cw_count_q[*' 'u_counters.corr_bits_q[*' 'u_counters.parity_fail_q[*' \
                 'u_counters.drop_count_q[*' 'u_counters.staged_count_q[*' 'u_regs.rp_rdata[0]' 'u_regs.rp_rdata[1]' \
                 'u_config.u_toggle_sync.stage*' 'u_config.toggle_seen_q*' 'u_regs.u_status_sync.stage*'

# The ECO'd top is laid out, timed and merged with the ECO'd engine (flow/engine/engine.mk): its
# sessions read the ECO'd engine's views wherever the released top's read the released ones.
# The patched synthesis and the cones of the released top keep the released views.
ECO_ENGINE_VIEWS := $(EE)/abstract
eco_views = $(subst $(ENGINE_ABSTRACT)/,$(ECO_ENGINE_VIEWS)/,$(1))
ECO_ROUTE_INPUTS = $(call eco_views,$(TOP_ROUTE_INPUTS))
eco_layout = $(call eco_views,$(call layout_env,$(TOP)) $(ECO_LAYOUT_HOOKS) BUILD_DIR=$(TE) KIT_LEF="$(TOP_LEF)" KIT_LIB="$(TOP_LIB_SS)" \
             NETLIST=$(ES_ECO)/synth.v FLOW_SDC=$(TOP_FLOW_SDC) STAGE_IN=$(2) STAGE_OUT=$(TE)/$(3) $(4) \
             $(LAYOUT) flow/$(1) > $(TE)/logs/$(basename $(3)).log 2>&1 \
             || { tail -20 $(TE)/logs/$(basename $(3)).log; exit 1; })

.PHONY: eco-config eco-edits-top eco-cones-top eco-route-top eco-repair-top eco-shift-hold-top eco-final-top eco-gds-top \
        eco-slack-top

ECO_SIGNOFF = signoff/$(TOP)$(SIGNOFF_CONFIG)_eco.toml

eco-edits-top: synth-eco final-top
	@mkdir -p $(TE)/logs
	$(call stage,$(TE)/cones.stamp,$(ES_ECO)/stamp $(T)/6_final.stamp scripts/eco_cones.py,$(TE)/edits.tcl $(TE)/cones.json,\
	  python3 scripts/eco_cones.py --patched $(ES_ECO)/synth.v --routed $(T)/6_final.v --def $(T)/6_final.def \
	  --liberty $(TOP_LIB_SS) --macros fakeram7_64x256 fakeram_256x128 $(ENGINE) --held '*u_bypass' '*u_icg' \
	  --registers $(ECO_REGISTERS) --edits $(TE)/edits.tcl --report $(TE)/cones.json)

# The sign-off configuration's except list must name the gates that the edits remove
eco-cones-top: eco-edits-top
	python3 scripts/eco_cones.py --report $(TE)/cones.json --from-report --config $(ECO_SIGNOFF)

# Writes the removed gates into the ECO's sign-off configuration, after a change of the cones
eco-config: eco-edits-top
	python3 scripts/eco_cones.py --report $(TE)/cones.json --from-report --config $(ECO_SIGNOFF) --write-config

eco-route-top: eco-cones-top eco-abstract-engine
	$(call stage,$(TE)/1_eco.stamp,$(TE)/cones.stamp $(ECO_ROUTE_INPUTS) flow/top/functional_eco.tcl $(ECO_REPAIR_FILES),$(TE)/1_eco.odb,\
	  $(call eco_layout,top/functional_eco.tcl,$(T)/6_final.odb,1_eco.odb,$(TOP_ROUTED) ECO_EDITS=$(TE)/edits.tcl ECO_PREFIX=eco_ ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=10))
	@grep -h "^functional eco\|DRT-0199" $(TE)/logs/1_eco.log | tail -5 || true

# Repair on extracted wires, with the released cells untouched
eco-repair-top: eco-route-top
	$(call stage,$(TE)/2_repair.stamp,$(TE)/1_eco.stamp $(ECO_ROUTE_INPUTS) flow/top/functional_eco_repair.tcl $(ROUTED_REPAIR) $(ECO_REPAIR_FILES),$(TE)/2_repair.odb,\
	  $(call eco_layout,top/functional_eco_repair.tcl,$(TE)/1_eco.odb,2_repair.odb,$(TOP_ROUTED) ECO_PREFIX=eco_ ECO_SETUP_MARGIN=35 ECO_HOLD_MARGIN=-0.1))
	@grep -h "^functional eco repair" $(TE)/logs/2_repair.log || true

# The same extraction and timing as the released layout's final stage
# Hold in scan shift, against the shift constraints, where the scan enable is timed
eco-shift-hold-top: eco-repair-top
	$(call stage,$(TE)/3_shift_hold.stamp,$(TE)/2_repair.stamp $(ECO_ROUTE_INPUTS) $(TOP_SHIFT_SDC) flow/common/shift_hold_repair.tcl,$(TE)/3_shift_hold.odb,\
	  $(call eco_layout,common/shift_hold_repair.tcl,$(TE)/2_repair.odb,3_shift_hold.odb,$(TOP_ROUTED) FLOW_SDC=$(TOP_SHIFT_SDC) SHIFT_HOLD_MARGIN=5 SHIFT_HOLD_BUFFER=BUFx2_ASAP7_75t_R))
	@grep -h "^shift hold repair" $(TE)/logs/3_shift_hold.log || true

eco-final-top: eco-shift-hold-top
	$(call stage,$(TE)/6_final.stamp,$(TE)/3_shift_hold.stamp $(ECO_ROUTE_INPUTS) $(ECO_ENGINE_VIEWS)/$(ENGINE)_tt.lib $(TOP_SHIFT_SDC) flow/common/final.tcl,\
	  $(TE)/6_final.def $(TE)/6_final.v $(TE)/6_final.spef,\
	  $(call eco_layout,common/final.tcl,$(TE)/3_shift_hold.odb,6_final.odb,$(TOP_ROUTED) KIT_LIB_TYPICAL="$(TOP_LIB_TT)"))
	@grep -h "^6_final" $(TE)/logs/6_final.log || true

eco-gds-top: eco-final-top eco-gds-engine
	$(call stage,$(TE)/6_gds.stamp,$(TE)/6_final.stamp $(EE)/6_gds.stamp scripts/def2gds.py,$(TE)/6_final.gds,\
	  $(STREAM) -rd def=$(TE)/6_final.def -rd out=$(TE)/6_final.gds -rd lefs="$(TOP_LEF)" \
	  -rd gds="$(KIT_GDS) $(EE)/6_final.gds" -rd abstract="fakeram7_64x256 fakeram_256x128" > $(TE)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TE)/logs/6_gds.log; exit 1; })

eco-slack-top: eco-final-top
	python3 scripts/check_slack.py eco_sdd_top $(TE)/reports/6_final_slack.txt

# The ECO'd netlist against the patched RTL, in functional mode as for the released top
.PHONY: eco-netlist-top eco-equivalence-top
eco-netlist-top: eco-final-top
	$(call stage,$(TE)/6_final_netlist.stamp,$(TE)/6_final.stamp $(TOP_LOAD) flow/common/netlist.tcl,\
	  $(TE)/equivalence/in/net.v,\
	  $(call eco_layout,common/netlist.tcl,$(TE)/6_final.odb,6_final_netlist.odb,\
	  NETLIST_OUT=$(TE)/6_final_netlist.v FUNCTIONAL_OUT=$(TE)/equivalence/in/net.v SCAN_OUTPUTS="scan_out*"))

eco-equivalence-top: eco-netlist-top
	$(call stage,$(TE)/equivalence/equivalence.stamp,$(TE)/6_final_netlist.stamp $(ES_ECO)/stamp $(EQUIVALENCE_SCRIPT),\
	  $(TE)/equivalence/report.json,\
	  $(EQUIVALENCE_TOP) $(TOP) $(TE)/equivalence $(ES_ECO)/stages "$(ECO_TOP_SYNTH_RTL)" > $(TE)/logs/equivalence.log 2>&1 \
	  || { tail -20 $(TE)/logs/equivalence.log; exit 1; })

# The project's own checks on the ECO'd top, as on the released one
.PHONY: eco-macro-walls-top eco-partition-feed-top eco-partition-drop-top eco-check-top eco-flat-timing \
        eco-scan-shift-top eco-xcheck eco-pins-compare
eco-macro-walls-top: eco-gds-top
	python3 scripts/check_macro_walls.py --gds $(TE)/6_final.gds --def $(TE)/6_final.def \
	  --lef $(KIT)/lef/fakeram_256x128.lef --macro fakeram_256x128

eco-partition-feed-top: eco-final-top eco-abstract-engine
	python3 scripts/check_partition_feed.py --def $(TE)/6_final.def --lef $(ECO_ENGINE_VIEWS)/$(ENGINE).lef --macro $(ENGINE)

eco-partition-drop-top: eco-final-top eco-abstract-engine
	python3 scripts/partition_drop.py --def $(TE)/6_final.def --lef $(ECO_ENGINE_VIEWS)/$(ENGINE).lef --macro $(ENGINE) \
	  --sources $(ECO_SIGNOFF) --power-report $(BASE_BUILD)/signoff/$(ENGINE)$(SIGNOFF_CONFIG)_eco/report.json \
	  --rc $(KIT)/setRC.tcl --tech-lef $(firstword $(KIT_LEF))

eco-check-top: eco-final-top
	python3 scripts/check_targets.py --level top --revision $(REVISION) --def $(TE)/6_final.def --lef $(TOP_LEF) \
	  --settings flow/top/global_place.tcl flow/top/repair.tcl flow/top/detail_place.tcl flow/top/top.mk

eco-flat-timing: eco-final-top eco-final-engine
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(TE) FLAT_ENGINE=$(EE) FLAT=$(TE)/flat

eco-scan-shift-top: eco-final-top eco-final-engine
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(TE)/6_final.v ENGINE_NETLIST=$(EE)/6_final.v

# The four-state reset check on the patched RTL
eco-xcheck: eco-source
	@mkdir -p $(ECO)/xcheck
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^-y rtl|-y $(ECO_SRC)/rtl|' tests/xcheck/sdd_xcheck_tb.f > $(ECO)/xcheck/sdd_xcheck_tb.f
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO)/xcheck XCHECK_LIST=$(ECO)/xcheck/sdd_xcheck_tb.f

eco-pins-compare:
	$(MAKE) --no-print-directory REVISION=base eco-final-top
	$(MAKE) --no-print-directory REVISION=stepping eco-final-top
	python3 scripts/compare_pins.py --report $(ECO)/pins.txt \
	  --level $(TOP) $(BASE_BUILD)/$(TOP)/eco/6_final.def $(BASE_BUILD)/stepping/$(TOP)/eco/6_final.def \
	  --level $(ENGINE) $(BASE_BUILD)/$(ENGINE)/eco/abstract/$(ENGINE).lef $(BASE_BUILD)/stepping/$(ENGINE)/eco/abstract/$(ENGINE).lef

# Sign-off's function checks on the patched RTL and its bench
.PHONY: bench-eco
bench-eco: eco-source
	signoff run signoff/$(TOP)_eco.toml --only $(SIGNOFF_FUNCTION_ECO) -j 8 --out $(BUILD)/signoff/$(TOP)_eco.function

# The ECO'd top's abstract, as the released top's (flow/handoff.mk)
.PHONY: eco-abstract-top
ECO_ABSTRACT_INPUTS = $(TE)/6_final.stamp $(TOP_LOAD) $(TOP_SDC) flow/engine/abstract.tcl
eco_abstract = $(call eco_layout,engine/abstract.tcl,$(TE)/6_final.odb,abstract/$(1).odb,\
               FLOW_SDC=$(TOP_SDC) CLOCK_TREE_BUILT=1 ABSTRACT_CORNER=$(1) ABSTRACT_SPEF=$(TE)/6_final.spef \
               KIT_LIB="$(2) $(KIT_LIB_DIR)/fakeram_256x128.lib $(3)")
eco-abstract-top: eco-final-top eco-abstract-engine
	@mkdir -p $(TE)/abstract $(TE)/logs/abstract
	$(call stage,$(TE)/abstract/ss.stamp,$(ECO_ABSTRACT_INPUTS) $(ECO_ENGINE_VIEWS)/$(ENGINE)_ss.lib,\
	  $(TE)/abstract/$(TOP).lef $(TE)/abstract/$(TOP)_ss.lib,$(call eco_abstract,ss,$(KIT_LIB_SS),$(ENGINE_LIB_SS)))
	$(call stage,$(TE)/abstract/tt.stamp,$(ECO_ABSTRACT_INPUTS) $(ECO_ENGINE_VIEWS)/$(ENGINE)_tt.lib,\
	  $(TE)/abstract/$(TOP)_tt.lib,$(call eco_abstract,tt,$(KIT_LIB_TT),$(ENGINE_LIB_TT)))
	$(call stage,$(TE)/abstract/ff.stamp,$(ECO_ABSTRACT_INPUTS) $(ECO_ENGINE_VIEWS)/$(ENGINE)_ff.lib,\
	  $(TE)/abstract/$(TOP)_ff.lib,$(call eco_abstract,ff,$(KIT_LIB_FF),$(ENGINE_LIB_FF)))

# A quick screen of the ECO'd netlist ahead of the equivalence check: the changed registers'
# next states against the patched netlist's, on random states that the edits were not made with
.PHONY: eco-verify-top
eco-verify-top: eco-final-top
	python3 scripts/eco_cones.py --verify $(TE)/6_final.v --patched $(ES_ECO)/synth.v --liberty $(TOP_LIB_SS) \
	  --macros fakeram7_64x256 fakeram_256x128 $(ENGINE) --held '*u_bypass' '*u_icg' --registers $(ECO_REGISTERS) \
	  --checks 8 --report $(TE)/verify.json

# Picture of the ECO'd base top, the ECO's gates and buffers in orange (doc/images, committed
# with this generator)
.PHONY: picture-eco
picture-eco: eco-final-top
	python3 scripts/layout_picture.py --def $(TE)/6_final.def --lef $(PICTURE_LEF) $(KIT)/lef/fakeram_256x128.lef \
	  $(E)/abstract/sdd_engine.lef --out doc/images/sdd_top_eco_routed.png --added-since $(T)/6_final.def
