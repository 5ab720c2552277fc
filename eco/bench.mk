# Tests of the patched RTL and netlists (release 1.1)

LIMITS := $(ECO)/limits
LIMITS_SYNTH ?= $(ES_ECO)/synth.v
LIMITS_ROUTED ?= $(BUILD)/$(TOP)/eco/6_final.v
LIMITS_MUTANT_PATCH := eco/mutants/no_saturation.patch
LIMITS_MUTANT_SRC := $(LIMITS)/mutant/src
LIMITS_BENCH := $(ECO_SRC)/tb/sdd_limit_tb.sv
LIMITS_NAMES := CW_COUNT CORR_BITS PARITY_FAIL DROP_COUNT STAGED_COUNT

# Sources of a copy of rtl/ ($(1)); the testbench is always the patched copy's
limits_rtl = $(1)/sdd_pkg.sv $(1)/engine/sdd_eng_pkg.sv $(1)/engine/sdd_dec_pkg.sv \
             -y $(1) -y $(1)/top -y $(1)/engine -y $(1)/sim +libext+.sv $(SIMULATE_CELLS) $(LIMITS_BENCH)

# A netlist of the top ($(1)) with the force lines of its counter flops ($(2)). The engines are
# macros there and run as their RTL, which the patch leaves as released.
limits_netlist = $(ECO_SRC)/rtl/sdd_pkg.sv $(ECO_SRC)/rtl/engine/sdd_eng_pkg.sv $(ECO_SRC)/rtl/engine/sdd_dec_pkg.sv \
                 $(1) -y $(ECO_SRC)/rtl -y $(ECO_SRC)/rtl/engine -y $(ECO_SRC)/rtl/sim +libext+.sv \
                 $(LIMITS)/cells.v +define+NETLIST +incdir+$(2) $(LIMITS_BENCH)

# Runs the bench as run $(1) on sources $(2) with simulator $(3) and plusargs $(4)
define limits_run
	@mkdir -p $(LIMITS)/$(1)
	@printf '%s\n' $(2) > $(LIMITS)/$(1)/files.f
	@start=$$(date +%s); \
	status=0; \
	$(3) -f $(LIMITS)/$(1)/files.f --top sdd_limit_tb $(4) > $(LIMITS)/$(1)/run.log 2>&1 || status=$$?; \
	grep -E "clk edge [0-9]+:|^LIMITS" $(LIMITS)/$(1)/run.log | head -20 || true; \
	echo "$(1): simulation took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -qx "LIMITS PASS" $(LIMITS)/$(1)/run.log; then \
	  echo "$(1): counter limits passed"; \
	else \
	  grep -q "^LIMITS" $(LIMITS)/$(1)/run.log || tail -20 $(LIMITS)/$(1)/run.log; \
	  echo "$(1): counter limits failed (simulator exit $$status), see $(LIMITS)/$(1)/run.log"; \
	  exit 1; \
	fi
endef

# Runs the bench as run $(1) on RTL sources $(2) with plusargs $(3), and passes only when it fails with
# a line for every counter that matches $(4), in which $name stands for the counter's name
define limits_demo
	@mkdir -p $(LIMITS)/$(1)
	@printf '%s\n' $(2) > $(LIMITS)/$(1)/files.f
	@status=0; \
	$(SIMULATE) -f $(LIMITS)/$(1)/files.f --top sdd_limit_tb $(3) > $(LIMITS)/$(1)/run.log 2>&1 || status=$$?; \
	grep -E "clk edge [0-9]+:|^LIMITS" $(LIMITS)/$(1)/run.log | head -20 || true; \
	missing=""; \
	for name in $(LIMITS_NAMES); do \
	  grep -qE "$(4)" $(LIMITS)/$(1)/run.log || missing="$$missing $$name"; \
	done; \
	if [ $$status -ne 0 ] && grep -q "^LIMITS FAIL" $(LIMITS)/$(1)/run.log && [ -z "$$missing" ]; then \
	  echo "$(1): the bench failed as expected, on every counter"; \
	else \
	  echo "$(1): not the expected failure (simulator exit $$status, no line for:$$missing), see $(LIMITS)/$(1)/run.log"; \
	  exit 1; \
	fi
endef

# The default netlist comes from the flow, so its stages run first.
ifeq ($(LIMITS_ROUTED),$(BUILD)/$(TOP)/eco/6_final.v)
eco-limits-routed: eco-final-top
endif

.PHONY: eco-limits eco-limits-rtl eco-limits-synth eco-limits-routed \
        eco-limits-demos eco-limits-demo-release eco-limits-demo-wrap eco-limits-demo-mutant

eco-limits: eco-limits-rtl eco-limits-synth eco-limits-routed

eco-limits-demos: eco-limits-demo-release eco-limits-demo-wrap eco-limits-demo-mutant

# Cell models in every Vt for the netlists
$(LIMITS)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(LIMITS)
	python3 tests/scan/cell_models.py --kit-models $(KIT)/verilog/stdcell --out $@

eco-limits-rtl: eco-source
	$(call limits_run,rtl,$(call limits_rtl,$(ECO_SRC)/rtl),$(SIMULATE))

# The default netlists come from the flow, so their stages run first.
ifeq ($(LIMITS_SYNTH),$(ES_ECO)/synth.v)
eco-limits-synth: synth-eco
endif

eco-limits-synth: eco-source $(LIMITS)/cells.v
	@test -f $(LIMITS_SYNTH) || { echo "eco-limits-synth: netlist $(LIMITS_SYNTH) is missing"; exit 1; }
	python3 eco/counter_flops.py --netlist $(LIMITS_SYNTH) --out $(LIMITS)/synth
	$(call limits_run,synth,$(call limits_netlist,$(LIMITS_SYNTH),$(LIMITS)/synth),$(SIMULATE_NETLIST))

eco-limits-routed: eco-source $(LIMITS)/cells.v
	@test -f $(LIMITS_ROUTED) || { echo "eco-limits-routed: netlist $(LIMITS_ROUTED) is missing"; exit 1; }
	python3 eco/counter_flops.py --netlist $(LIMITS_ROUTED) --out $(LIMITS)/routed-$(REVISION)
	$(call limits_run,routed-$(REVISION),$(call limits_netlist,$(LIMITS_ROUTED),$(LIMITS)/routed-$(REVISION)),$(SIMULATE_NETLIST))

# Demonstrations: release 1.0's RTL against the new expectation, which it must fail (and the
# old one, which it must pass), the patched RTL against the old one, and a patched copy without
# the saturation
eco-limits-demo-release: eco-source
	$(call limits_demo,demo-release,$(call limits_rtl,rtl),,$$name read [0-9a-f]+. expected ffffffff)
	$(call limits_run,release-1.0,$(call limits_rtl,rtl),$(SIMULATE),+wrap +revision=1)

eco-limits-demo-wrap: eco-source
	$(call limits_demo,demo-wrap,$(call limits_rtl,$(ECO_SRC)/rtl),+wrap,$$name read ffffffff. expected [0-9a-f]+)

eco-limits-demo-mutant: eco-source
	@rm -rf $(LIMITS_MUTANT_SRC) && mkdir -p $(LIMITS_MUTANT_SRC)
	cp -r $(ECO_SRC)/rtl $(LIMITS_MUTANT_SRC)/
	patch -s -p1 -d $(LIMITS_MUTANT_SRC) < $(LIMITS_MUTANT_PATCH)
	$(call limits_demo,demo-mutant,$(call limits_rtl,$(LIMITS_MUTANT_SRC)/rtl),,$$name read [0-9a-f]+. expected ffffffff)

# A demonstration's sources in folder $(1): the released RTL with the patches that come before
# $(2), and the patched testbench, listed in $(1)/files.f
define demo_source
	@rm -rf $(1) && mkdir -p $(1)/src
	cp -r rtl tb $(1)/src/
	@for patch in $(ECO_PATCHES); do \
	  [ "$$patch" = "$(2)" ] && break; \
	  patch -s -p1 -d $(1)/src < $$patch || exit 1; \
	done
	cp $(ECO_SRC)/tb/sdd_tb.sv $(1)/src/tb/
	@printf '%s\n' $(patsubst %sdd_limit_tb.sv,%sdd_tb.sv,$(call limits_rtl,$(1)/src/rtl)) \
	  | sed 's|$(ECO_SRC)/tb/sdd_tb.sv|$(1)/src/tb/sdd_tb.sv|' > $(1)/files.f
endef

# The main testbench's case of a single write at the end of a main reset, on the RTL of the
# patches before the configuration copy's mend: it must fail, and only in the step whose register
# change comes after the reset's last edge (E0+2). The patched RTL passes it in the bench runs.
RELOAD_DEMO := $(ECO)/reload_demo
RELOAD_DEMO_RUN := +test=reset_end_write +seed=16 +period_ns=0.740
.PHONY: eco-reload-demo eco-status-demo
eco-reload-demo: eco-source
	$(call demo_source,$(RELOAD_DEMO),eco/config_reload.patch)
	@status=0; \
	$(SIMULATE) -f $(RELOAD_DEMO)/files.f --top sdd_tb $(RELOAD_DEMO_RUN) > $(RELOAD_DEMO)/run.log 2>&1 || status=$$?; \
	grep -E "^ERROR|^BENCH|^NOTE reset end" $(RELOAD_DEMO)/run.log | head -12 || true; \
	other=$$(grep -E "single write changing the register after edge" $(RELOAD_DEMO)/run.log | grep -vc "edge E0 + 2 " || true); \
	if grep -q "^BENCH FAIL" $(RELOAD_DEMO)/run.log && grep -q "after edge E0 + 2 of a main reset" $(RELOAD_DEMO)/run.log \
	   && [ "$$other" -eq 0 ]; then \
	  echo "eco-reload-demo: the unmended RTL failed as expected, only with the change after edge E0+2"; \
	else \
	  echo "eco-reload-demo: not the expected failure (simulator exit $$status, $$other lines of other steps), see $(RELOAD_DEMO)/run.log"; \
	  exit 1; \
	fi

# The main testbench's case of a STATUS read held through a register reset in traffic and
# captured at R0+2, on the RTL of the patches before STATUS's mend: every read so captured must
# return 1 where 0 is expected, and nothing else may fail. The patched RTL passes the case in the
# bench runs (+test=reg_reset).
STATUS_DEMO := $(ECO)/status_demo
STATUS_DEMO_RUN := +test=reg_reset_status +seed=17 +period_ns=0.740
STATUS_DEMO_READS := 6
# The patch whose mend the demonstration leaves out; any other name gives the patched RTL, on
# which the demonstration must fail
STATUS_DEMO_WITHOUT ?= eco/status_sync.patch
eco-status-demo: eco-source
	$(call demo_source,$(STATUS_DEMO),$(STATUS_DEMO_WITHOUT))
	@status=0; \
	$(SIMULATE) -f $(STATUS_DEMO)/files.f --top sdd_tb $(STATUS_DEMO_RUN) > $(STATUS_DEMO)/run.log 2>&1 || status=$$?; \
	grep -E "^ERROR|^BENCH" $(STATUS_DEMO)/run.log | head -12 || true; \
	captured=$$(grep -cE "^ERROR .*: register reset [0-9]+ in traffic: STATUS read 00000001 when captured at R0\+2, expected 00000000$$" \
	  $(STATUS_DEMO)/run.log || true); \
	errors=$$(grep -c "^ERROR" $(STATUS_DEMO)/run.log || true); \
	if grep -q "^BENCH FAIL" $(STATUS_DEMO)/run.log && [ "$$captured" -eq $(STATUS_DEMO_READS) ] && [ "$$errors" -eq "$$captured" ]; then \
	  echo "eco-status-demo: the unmended RTL failed as expected, STATUS 1 at R0+2 in all $$captured reads and nothing else"; \
	else \
	  echo "eco-status-demo: not the expected failure (simulator exit $$status, $$captured of $(STATUS_DEMO_READS) reads at R0+2, $$errors errors), see $(STATUS_DEMO)/run.log"; \
	  exit 1; \
	fi
