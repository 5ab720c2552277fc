# Four-state reset check of the top level: no control output is unknown after reset

XCHECK_DIR ?= $(BUILD)/xcheck

# Extra sources ahead of the RTL library in the reset check, such as a module copy with a
# fault for a run that must fail
XCHECK_FILES ?=
# The file list of the bench and the RTL
XCHECK_LIST ?= tests/xcheck/sdd_xcheck_tb.f

.PHONY: xcheck

xcheck:
	@test -n "$(SIMULATE_XCHECK)" || { echo "xcheck: SIMULATE_XCHECK is not set in tools/tools.mk"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	$(SIMULATE_XCHECK) -f $(XCHECK_LIST) $(XCHECK_FILES) $(SIMULATE_CELLS) --top sdd_xcheck_tb \
	  > $(XCHECK_DIR)/run.log 2>&1 || status=$$?; \
	grep "ERROR\|checked" $(XCHECK_DIR)/run.log || true; \
	if [ $$status -eq 0 ] && grep -qx "XCHECK PASS" $(XCHECK_DIR)/run.log; then \
	  echo "XCHECK PASS"; \
	else \
	  echo "xcheck: failed (exit $$status), see $(XCHECK_DIR)/run.log"; exit 1; \
	fi
