# Scan shift simulation of the netlists of both levels

SCAN_BUILD := $(BUILD)/scan
ENGINE_NETLIST ?= $(BUILD)/sdd_engine/6_final.v
TOP_DB ?=
# With TOP_NETLIST empty, the top netlist is written from TOP_DB.
TOP_NETLIST ?= $(BUILD)/sdd_top/6_final.v
SCAN_MODELS := $(SCAN_BUILD)/cells.v rtl/sim/fakeram7_64x256.sv rtl/sim/fakeram_256x128.sv

.PHONY: scan-shift-engine scan-shift-top scan-cells

scan-cells:
	@mkdir -p $(SCAN_BUILD)
	python3 tests/scan/cell_models.py --kit-models $(KIT)/verilog/stdcell --out $(SCAN_BUILD)/cells.v

# Traces the chains of level $(1) in netlist $(2), writes its bench and shifts through it. A fault
# that the tracer finds fails the target too, but the simulation still runs.
# $(3) further tracer options
define scan_shift
	@mkdir -p $(SCAN_BUILD)/$(1)
	@test -f $(2) || { echo "$(1): netlist $(2) is missing"; exit 1; }
	@trace=0; \
	python3 tests/scan/scan_chains.py --netlist $(2) $(3) --template tests/scan/scan_tb.sv.in \
	  --out $(SCAN_BUILD)/$(1) $(addprefix --source ,$(SCAN_MODELS)) > $(SCAN_BUILD)/$(1)/trace.log || trace=1; \
	cat $(SCAN_BUILD)/$(1)/trace.log; \
	start=$$(date +%s); \
	status=0; \
	$(SIMULATE_NETLIST) -f $(SCAN_BUILD)/$(1)/files.f > $(SCAN_BUILD)/$(1)/simulation.log 2>&1 || status=$$?; \
	grep -E "^chain|SCAN (PASS|FAIL)" $(SCAN_BUILD)/$(1)/simulation.log | head -40 || true; \
	echo "$(1): simulation took $$(( $$(date +%s) - start )) s"; \
	if [ $$trace -eq 0 ] && [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_BUILD)/$(1)/simulation.log; then \
	  echo "$(1): scan shift passed"; \
	else \
	  grep -q "SCAN" $(SCAN_BUILD)/$(1)/simulation.log || tail -20 $(SCAN_BUILD)/$(1)/simulation.log; \
	  echo "$(1): scan shift failed (trace $$trace, simulator exit $$status)"; \
	  exit 1; \
	fi
endef

# The default inputs come from the flow, so their stages run first.
ifeq ($(ENGINE_NETLIST),$(BUILD)/sdd_engine/6_final.v)
scan-shift-engine scan-shift-top: final-engine
endif
ifeq ($(strip $(TOP_NETLIST)),$(BUILD)/sdd_top/6_final.v)
scan-shift-top: final-top
endif

scan-shift-engine: scan-cells
	$(call scan_shift,sdd_engine,$(ENGINE_NETLIST))

ifeq ($(strip $(TOP_NETLIST)),)
SCAN_TOP_NETLIST := $(SCAN_BUILD)/sdd_top/netlist.v
scan-shift-top: scan-top-netlist

.PHONY: scan-top-netlist
scan-top-netlist:
	@mkdir -p $(SCAN_BUILD)/sdd_top
	@test -f $(TOP_DB) || { echo "scan: $(TOP_DB) is missing"; exit 1; }
	env KIT_LEF="$(TOP_LEF)" KIT_LIB="$(TOP_LIB_SS)" STAGE_IN=$(TOP_DB) NETLIST_OUT=$(SCAN_TOP_NETLIST) \
	  $(LAYOUT) tests/scan/write_netlist.tcl > $(SCAN_BUILD)/sdd_top/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/sdd_top/write_netlist.log; exit 1; }
else
SCAN_TOP_NETLIST := $(TOP_NETLIST)
endif

scan-shift-top: scan-cells
	$(call scan_shift,sdd_top,$(SCAN_TOP_NETLIST),--engine $(ENGINE_NETLIST) --source $(ENGINE_NETLIST))
