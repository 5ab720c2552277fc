# Lizardite-SDD build: synthesis and layout by level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Revisions: the base, and the stepping with a strip off the north edge. Both are laid out from
# the base's synthesized netlists; the stepping builds in a folder of its own.
REVISION ?= base
BASE_BUILD := build
ifeq ($(REVISION),base)
BUILD := $(BASE_BUILD)
else ifeq ($(REVISION),stepping)
BUILD := $(BASE_BUILD)/stepping
else
$(error REVISION is base or stepping, not $(REVISION))
endif
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT)/lib/NLDM
VTS := LVT RVT SLVT

# Kit views
KIT_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef \
          $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
          $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(KIT)/lef/fakeram7_64x256.lef
kit_lib = $(foreach vt,$(VTS),\
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
          $(KIT_LIB_DIR)/fakeram7_64x256.lib
KIT_GDS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LIB_SS = $(call kit_lib,SS)
KIT_LIB_TT = $(call kit_lib,TT)
KIT_LIB_FF = $(call kit_lib,FF)

# Cells kept out of every step: the smallest sizes crowd the pins, DFFHQx4 has no scan twin,
# and scan flops, latches and clock gates come only from the RTL or the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* \
           ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

include tools/tools.mk

# GDS from a routed DEF, with the cells' own layouts
STREAM = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/def2gds.py -rd tech=$(KIT)/KLayout/asap7.lyt

# Runs a stage unless its signature (tool versions, command and the content of its inputs)
# equals the one recorded when it last ran. Dates are not trusted: the build folder may come
# back from elsewhere. The build folder's own path is left out, so that a copy of it stays valid.
# The tool hooks that every stage may source count as inputs of every stage.
# $(1) stamp, $(2) inputs, $(3) outputs, $(4) command.
STAGE_HOOKS = $(sort $(wildcard tools/hooks/*.tcl))
define stage
	@mkdir -p $(dir $(1))
	@signature=$$( { echo "$(TOOL_VERSIONS)"; echo '$(subst ','"'"',$(subst $(BASE_BUILD)/,BUILD/,$(4)))'; cat $(2) $(STAGE_HOOKS); } | md5sum | cut -c1-32 ); \
	missing=$$(for output in $(3); do [ -e $$output ] || echo $$output; done); \
	if [ -z "$$missing" ] && [ "$$(cat $(1) 2>/dev/null)" = "$$signature" ]; then \
	  echo "$(notdir $(1)): unchanged"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1)): running"; \
	  start=$$(date +%s); \
	  $(4); \
	  for output in $(3); do [ -e $$output ] || { echo "$(notdir $(1)): $$output was not written"; exit 1; }; done; \
	  echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"; \
	  echo $$signature > $(1); \
	fi
endef

# Settings that every layout session of level $(1) reads
layout_env = env KIT=$(KIT) KIT_LEF="$(KIT_LEF)" KIT_LIB="$(KIT_LIB_SS)" DONT_USE="$(DONT_USE)" \
             FLOW_DIR=flow DESIGN_TOP=$(1) BUILD_DIR=$(BUILD)/$(1)

.PHONY: help
help:
	@echo "make synth-engine     synthesis of the decode engine"
	@echo "make place-engine     engine through detailed placement"
	@echo "make congestion-engine  global route of the placed engine: congestion and failing paths"
	@echo "make early-engine     early sign-off checks on the placed engine"
	@echo "make abstract-engine  LEF and SS/FF Liberty of the placed engine for the top level"
	@echo "make equivalence-engine   placed engine netlist against its RTL"

# Levels
include flow/engine/engine.mk
-include flow/top/top.mk
include eco/eco.mk
include flow/handoff.mk
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk

# Model, vectors and own tests
VERILATE = verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/sdd_top.json"))["bench"]["plusargs"]))' | tr ' ' '~')

.PHONY: vectors test-model test-engine bench-simulator bench-engine bench-top slack-engine slack-top \
        picture ci check-engine

vectors:
	python3 model/gen_vectors.py

test-model:
	python3 -m unittest discover -s model -t . -v 2>&1 | tail -4
	python3 -m unittest tests.test_check_targets tests.test_check_slack tests.test_check_flat_timing tests.test_compare_pins tests.test_compare_timing \
	  tests.test_check_macro_walls tests.test_check_partition_feed tests.test_partition_drop tests.test_check_handoff_sdc 2>&1 | tail -4

test-engine:
	@mkdir -p $(BUILD)/engine_tb
	$(VERILATE) --top-module sdd_engine_tb --Mdir $(BUILD)/engine_tb -f tests/engine/sdd_engine_tb.f > $(BUILD)/engine_tb/build.log 2>&1 \
	  || { tail -20 $(BUILD)/engine_tb/build.log; exit 1; }
	$(BUILD)/engine_tb/Vsdd_engine_tb | tee $(BUILD)/engine_tb/run.log | tail -3
	@grep -qx "BENCH PASS" $(BUILD)/engine_tb/run.log && ! grep -q "BENCH FAIL" $(BUILD)/engine_tb/run.log

# Every run of the top-level testbench in the four-state simulator
bench-simulator:
	@mkdir -p $(BUILD)/simulator
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); \
	  start=""; \
	  case "$$args" in *rand+reset*) start=$$(echo "$$args" | sed -E 's/.*\+seed=([0-9]+).*/$(RANDOM_START)/');; esac; \
	  $(SIMULATE) -f tb/sdd_tb.f $(SIMULATE_CELLS) --top sdd_tb $$start $$args +period_ns=0.740 > $(BUILD)/simulator/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BUILD)/simulator/run.log && ! grep -q "BENCH FAIL" $(BUILD)/simulator/run.log; then \
	    echo "$$args: BENCH PASS"; \
	  else \
	    echo "$$args: failed (exit $$status)"; tail -20 $(BUILD)/simulator/run.log; exit 1; \
	  fi; \
	done

# Sign-off's function checks; each run gets its own folder
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
SIGNOFF_FUNCTION_ECO ?= lock,design,bench
bench-engine:
	signoff run signoff/sdd_engine.toml --only $(SIGNOFF_FUNCTION) -j 8 --out $(BUILD)/signoff/sdd_engine.function

bench-top:
	signoff run signoff/sdd_top.toml --only $(SIGNOFF_FUNCTION) -j 8 --out $(BUILD)/signoff/sdd_top.function

# Slack of the routed levels on their own extraction
slack-engine: final-engine
	python3 scripts/check_slack.py route_sdd_engine $(E)/reports/6_final_slack.txt

slack-top: final-top
	python3 scripts/check_slack.py route_sdd_top $(T)/reports/6_final_slack.txt

# The continuous-integration run (the README's test command). Each step stops the run on a
# failure, so reaching the end means every step passed.
CI_STEPS = test-model test-engine final-engine slack-engine check-engine equivalence-engine scan-shift-engine \
           final-top slack-top check-top equivalence-top scan-shift-top flat-timing early-engine early-top \
           check-stepping pins-compare partition-feed-top \
           eco-slack-engine eco-equivalence-engine eco-scan-shift-engine \
           eco-slack-top eco-verify-top eco-equivalence-top eco-limits eco-limits-demos eco-reload-demo eco-status-demo eco-xcheck \
           bench-simulator xcheck bench-engine bench-top bench-eco
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "CI: $$step failed"; echo "$$passed passed, 1 failed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; \
	echo "CI: every step passed"; \
	echo "$$passed passed, 0 failed"

# Sign-off of release 1.1: both revisions from the RTL to GDS with the ECOs laid in (the top's
# functional change, the engine's scan enable), the ECO'd engines' sign-off, the ECO'd tops'
# sign-off and the project's own scripts on the ECO'd layouts.
# The two revisions run side by side, each as one chain of steps that goes on past a failure;
# the target fails at the end if any step did. Sign-off runs hold a lock, so that only one runs
# at a time: a top's and an engine's side by side ran out of memory. The own scripts come
# before a chain's sign-off runs so that they overlap the other chain's. The stages that the
# stepping takes from the base (synthesis, the base's pins) run first, before the chains.
# Cores for each run: the engine's checks hold more memory a core than the top's, whose
# layout checks take most of its time.
SIGNOFF_JOBS_ENGINE ?= 6
SIGNOFF_JOBS_TOP ?= 14
SIGNOFF_CONFIG := $(if $(filter stepping,$(REVISION)),_stepping)
SIGNOFF_LOCK = flock $(BASE_BUILD)/.signoff.lock
SIGNOFF_STEPS = eco-gds-engine eco-gds-top eco-check-engine eco-slack-engine eco-scan-shift-engine eco-equivalence-engine \
                eco-slack-top eco-verify-top eco-equivalence-top eco-check-top \
                eco-macro-walls-top eco-partition-feed-top eco-flat-timing eco-scan-shift-top eco-limits-routed \
                signoff-eco-engine eco-partition-drop-top signoff-eco-top
SIGNOFF_LOGS = $(BASE_BUILD)/release
.PHONY: signoff signoff-chain signoff-engine signoff-eco-engine signoff-top signoff-eco-top check-stepping
# The released engine's own sign-off, outside the release run
signoff-engine: gds-engine
	@mkdir -p $(BASE_BUILD)
	$(SIGNOFF_LOCK) signoff run signoff/sdd_engine$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS_ENGINE) --record

signoff-eco-engine: eco-gds-engine
	@mkdir -p $(BASE_BUILD)
	$(SIGNOFF_LOCK) signoff run signoff/sdd_engine$(SIGNOFF_CONFIG)_eco.toml -j $(SIGNOFF_JOBS_ENGINE) --record

# The released top's own sign-off, outside the release run
signoff-top: gds-top
	@mkdir -p $(BASE_BUILD)
	$(SIGNOFF_LOCK) signoff run signoff/sdd_top$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS_TOP) --record

signoff-eco-top: eco-gds-top
	@mkdir -p $(BASE_BUILD)
	$(SIGNOFF_LOCK) signoff run signoff/sdd_top$(SIGNOFF_CONFIG)_eco.toml -j $(SIGNOFF_JOBS_TOP) --record

# One revision's chain; every step runs, and the failed ones are listed in its log's last line
signoff-chain:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $(REVISION) $$step $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $(REVISION):$$step"; \
	done; \
	echo "chain $(REVISION): failed:$$failed"; \
	test -z "$$failed"

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory REVISION=base pins-top eco-source synth-eco $(BASE_BUILD)/eco/limits/cells.v \
	  > $(SIGNOFF_LOGS)/shared.log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/shared.log; exit 1; }; \
	$(MAKE) --no-print-directory REVISION=base signoff-chain > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory REVISION=stepping signoff-chain > $(SIGNOFF_LOGS)/stepping.log 2>&1 & stepping=$$!; \
	wait $$base; base_status=$$?; wait $$stepping; stepping_status=$$?; \
	grep -h "^== \|^SIGNOFF \|^chain " $(SIGNOFF_LOGS)/base.log $(SIGNOFF_LOGS)/stepping.log; \
	failed=""; \
	[ $$base_status -eq 0 ] || failed="$$failed base"; \
	[ $$stepping_status -eq 0 ] || failed="$$failed stepping"; \
	for step in eco-xcheck eco-limits eco-limits-demos eco-reload-demo eco-status-demo eco-pins-compare; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The stepping's own targets
check-stepping:
	$(MAKE) --no-print-directory REVISION=stepping check-engine check-top

# Floorplan, layer, threshold and scan targets of the routed levels
check-engine: final-engine
	python3 scripts/check_targets.py --level engine --revision $(REVISION) --def $(E)/6_final.def --lef $(KIT_LEF) \
	  --settings flow/engine/place.tcl flow/engine/engine.mk

# Layout pictures for the README (doc/images, committed with this generator)
PICTURE_LEF = $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram7_64x256.lef
picture: final-engine final-top
	python3 scripts/layout_picture.py --def $(E)/6_final.def --lef $(PICTURE_LEF) --out doc/images/sdd_engine_routed.png --width 640
	python3 scripts/layout_picture.py --def $(T)/6_final.def --lef $(PICTURE_LEF) $(KIT)/lef/fakeram_256x128.lef \
	  $(E)/abstract/sdd_engine.lef --out doc/images/sdd_top_routed.png
	$(MAKE) --no-print-directory REVISION=stepping final-top
	python3 scripts/layout_picture.py --def $(BASE_BUILD)/stepping/$(TOP)/6_final.def --lef $(PICTURE_LEF) \
	  $(KIT)/lef/fakeram_256x128.lef $(BASE_BUILD)/stepping/$(ENGINE)/abstract/sdd_engine.lef \
	  --out doc/images/sdd_top_stepping_routed.png
