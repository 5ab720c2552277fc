# Hand-off views of both revisions, and the pin comparison between them

HANDOFF := $(BASE_BUILD)/handoff
H := $(HANDOFF)/$(REVISION)
STEPPING_BUILD := $(BASE_BUILD)/stepping

# Abstract of the routed top: LEF, and Liberty views for SS, TT and FF, each written in a
# session of its own from the functional constraints without the port driver. The engine's
# abstract script serves the top as it stands.
ENGINE_LIB_TT ?= $(ENGINE_ABSTRACT)/sdd_engine_tt.lib
TOP_ABSTRACT_INPUTS := $(T)/6_final.stamp $(TOP_LOAD) $(TOP_SDC) flow/engine/abstract.tcl
top_abstract = $(call top_layout,../engine/abstract.tcl,6_final.odb,abstract/$(1).odb,\
               FLOW_SDC=$(TOP_SDC) CLOCK_TREE_BUILT=1 ABSTRACT_CORNER=$(1) ABSTRACT_SPEF=$(T)/6_final.spef \
               KIT_LIB="$(2) $(KIT_LIB_DIR)/fakeram_256x128.lib $(3)")

.PHONY: abstract-top handoff-constraints handoff-views pins-compare handoff

abstract-top: final-top
	@mkdir -p $(T)/abstract $(T)/logs/abstract
	$(call stage,$(T)/abstract/ss.stamp,$(TOP_ABSTRACT_INPUTS) $(ENGINE_LIB_SS),\
	  $(T)/abstract/$(TOP).lef $(T)/abstract/$(TOP)_ss.lib,$(call top_abstract,ss,$(KIT_LIB_SS),$(ENGINE_LIB_SS)))
	$(call stage,$(T)/abstract/tt.stamp,$(TOP_ABSTRACT_INPUTS) $(ENGINE_LIB_TT),\
	  $(T)/abstract/$(TOP)_tt.lib,$(call top_abstract,tt,$(KIT_LIB_TT),$(ENGINE_LIB_TT)))
	$(call stage,$(T)/abstract/ff.stamp,$(TOP_ABSTRACT_INPUTS) $(ENGINE_LIB_FF),\
	  $(T)/abstract/$(TOP)_ff.lib,$(call top_abstract,ff,$(KIT_LIB_FF),$(ENGINE_LIB_FF)))
	@ls -l $(T)/abstract/*.lef $(T)/abstract/*.lib

# Constraints for the hand-off: each mode's SDC read on the routed level with its parasitics,
# one corner a session as sign-off times them, and written back by the timer. Every port delay
# then names the register that the constraints' procedure chose at that corner, and its value.
CONSTRAINTS_INPUTS := flow/common/handoff_constraints.tcl /opt/signoff/sdc.tcl
# $(1) mode, $(2) corner, $(3) the corner's Liberty
# The partition's are written from the ECO'd engine (release 1.1), in its eco/ folder.
engine_constraints = $(call stage,$(EE)/sdc/$(1)_$(2).stamp,\
                     $(EE)/6_final.stamp $(ENGINE_LOAD) constraints/$(ENGINE)/$(1).sdc $(CONSTRAINTS_INPUTS),\
                     $(EE)/sdc/$(ENGINE)_$(1)_$(2).sdc,\
                     $(call eco_engine_layout,common/handoff_constraints.tcl,$(EE)/6_final.odb,sdc/$(ENGINE)_$(1)_$(2).sdc,\
                     CLOCK_TREE_BUILT=1 KIT_LIB="$(3)" HANDOFF_MODE=$(1) HANDOFF_SDC=constraints/$(ENGINE)/$(1).sdc \
                     HANDOFF_SPEF=$(EE)/6_final.spef))
# $(1) mode, $(2) corner, $(3) the corner's Liberty, $(4) the partition's view in it
top_constraints = $(call stage,$(TE)/sdc/$(1)_$(2).stamp,\
                  $(TE)/6_final.stamp $(TOP_LOAD) $(TOP_FLOW_SDC) $(TOP_SDC) constraints/$(TOP)/$(1).sdc $(call eco_views,$(4)) $(CONSTRAINTS_INPUTS),\
                  $(TE)/sdc/$(TOP)_$(1)_$(2).sdc,\
                  $(call eco_layout,common/handoff_constraints.tcl,$(TE)/6_final.odb,sdc/$(TOP)_$(1)_$(2).sdc,\
                  CLOCK_TREE_BUILT=1 KIT_LIB="$(3)" HANDOFF_MODE=$(1) HANDOFF_SDC=constraints/$(TOP)/$(1).sdc \
                  HANDOFF_SPEF=$(TE)/6_final.spef))

handoff-constraints: eco-final-engine eco-final-top eco-abstract-engine
	@mkdir -p $(TE)/logs/sdc $(EE)/logs/sdc
	$(call engine_constraints,func,ss,$(KIT_LIB_SS))
	$(call engine_constraints,func,tt,$(KIT_LIB_TT))
	$(call engine_constraints,func,ff,$(KIT_LIB_FF))
	$(call engine_constraints,shift,ss,$(KIT_LIB_SS))
	$(call engine_constraints,shift,tt,$(KIT_LIB_TT))
	$(call engine_constraints,shift,ff,$(KIT_LIB_FF))
	$(call top_constraints,func,ss,$(TOP_LIB_SS),$(ENGINE_LIB_SS))
	$(call top_constraints,func,tt,$(TOP_LIB_TT),$(ENGINE_LIB_TT))
	$(call top_constraints,func,ff,$(TOP_LIB_FF),$(ENGINE_LIB_FF))
	$(call top_constraints,shift,ss,$(TOP_LIB_SS),$(ENGINE_LIB_SS))
	$(call top_constraints,shift,tt,$(TOP_LIB_TT),$(ENGINE_LIB_TT))
	$(call top_constraints,shift,ff,$(TOP_LIB_FF),$(ENGINE_LIB_FF))

# Each written SDC must be plain SDC that OpenSTA reads alone, on the level's netlist and the
# corner's Liberty, with a delay on every port but the clocks
check_constraints = python3 scripts/check_handoff_sdc.py --top $(1) --netlist $(2) --liberty $(3) \
                    --sdc $(4)/sdc/$(1)_func_$(5).sdc $(4)/sdc/$(1)_shift_$(5).sdc

# Views of release 1.1 for the revision that make was given: the top with the counters' ECO
# laid in (build/.../sdd_top/eco), the partition with its scan-enable ECO (build/.../sdd_engine/eco)
handoff-views: eco-gds-top eco-abstract-top eco-gds-engine eco-abstract-engine handoff-constraints
	rm -rf $(H)
	mkdir -p $(H)/gds $(H)/netlist $(H)/sdc $(H)/lef $(H)/lib $(H)/spef
	$(call check_constraints,$(ENGINE),$(EE)/6_final.v,$(KIT_LIB_SS),$(EE),ss)
	$(call check_constraints,$(ENGINE),$(EE)/6_final.v,$(KIT_LIB_TT),$(EE),tt)
	$(call check_constraints,$(ENGINE),$(EE)/6_final.v,$(KIT_LIB_FF),$(EE),ff)
	$(call check_constraints,$(TOP),$(TE)/6_final.v,$(TOP_LIB_SS),$(TE),ss)
	$(call check_constraints,$(TOP),$(TE)/6_final.v,$(TOP_LIB_TT),$(TE),tt)
	$(call check_constraints,$(TOP),$(TE)/6_final.v,$(TOP_LIB_FF),$(TE),ff)
	for level in $(TOP) $(ENGINE); do \
	  folder=$(BUILD)/$$level/eco; \
	  cp $$folder/6_final.gds $(H)/gds/$$level.gds; \
	  cp $$folder/6_final.v $(H)/netlist/$$level.v; \
	  cp $$folder/6_final.spef $(H)/spef/$$level.spef; \
	  cp $$folder/abstract/$$level.lef $(H)/lef/; \
	  for corner in ss tt ff; do \
	    cp $$folder/abstract/$${level}_$$corner.lib $(H)/lib/; \
	    for mode in func shift; do cp $$folder/sdc/$${level}_$${mode}_$$corner.sdc $(H)/sdc/; done; \
	  done; \
	done
	@find $(H) -type f | sort

# Pins of the stepping against the base: the top from its routed DEF, the partition from its
# abstract, which is what the top is built against
pins-compare:
	$(MAKE) --no-print-directory REVISION=base final-top
	$(MAKE) --no-print-directory REVISION=stepping final-top
	python3 scripts/compare_pins.py --report $(HANDOFF)/pins.txt \
	  --level $(TOP) $(BASE_BUILD)/$(TOP)/6_final.def $(STEPPING_BUILD)/$(TOP)/6_final.def \
	  --level $(ENGINE) $(BASE_BUILD)/$(ENGINE)/abstract/$(ENGINE).lef $(STEPPING_BUILD)/$(ENGINE)/abstract/$(ENGINE).lef

# Both revisions' views, their notes and the pin comparison. The comparison runs last, so
# that a pin that moved fails the hand-off with every view and the report in place.
define HANDOFF_README
Generated by make handoff (flow/handoff.mk). Lizardite-SDD hand-off views of release 1.1.

The folders base and stepping hold the two revisions, both laid out from the same
synthesized netlists. In release 1.1 the top level carries the saturating counters, ID
revision 2, the configuration copy's reload and STATUS's synchronizer as an ECO on its
release 1.0 layout, and the partition carries a buffer between its scan_en port and the one
scan flop that the port met, and buffers in front of that flop's scan enable for
hold in scan shift, as an ECO on its release 1.0 layout; pins and outlines are those of
release 1.0. Each holds, for the top level sdd_top and the partition sdd_engine:

  gds/      routed layout; the top's includes the four partitions
  netlist/  routed netlist, scan chains stitched
  sdc/      constraints of the functional and scan shift modes, a file for each corner (ps,
            fF); plain SDC, in which each port delay names its reference register
  lef/      abstract
  lib/      timing model at SS, TT and FF, functional mode, written without the port driver
  spef/     parasitics of the routed level

pins.txt compares the stepping's pins with the base's at both levels.

The kit has one set of extraction rules, so each level's single SPEF serves every corner.

Estimates: the SRAMs (fakeram7_64x256 and fakeram_256x128) have a typical timing view
only, which the flow uses at every corner with a 10% derate. Every timing figure through an
SRAM pin, in the SS and FF models and in the slack of both levels, is therefore an estimate.
So is the static IR drop, which takes 9 mW for each 64x256 SRAM and 12 mW for each 256x128
SRAM instead of a power view.
endef
export HANDOFF_README

handoff:
	$(MAKE) --no-print-directory REVISION=base handoff-views
	$(MAKE) --no-print-directory REVISION=stepping handoff-views
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF)/README.txt
	$(MAKE) --no-print-directory pins-compare eco-pins-compare
