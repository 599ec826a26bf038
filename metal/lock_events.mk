# LOCK EVENTS OF THE REGISTER FILE
# The top bench cannot place a write in a chosen core cycle, so the register
# file is tested alone, with a stand-in for the PLL's lock timing, on both
# same-edge cases of the lock events. Each run writes a folder of its own.
LOCK_EVENTS_DIR := $(METAL_DIR)/lock_events
LOCK_EVENTS_TB := tests/lock_events_tb.sv
LOCK_EVENTS_MODULES := ale_pkg ale_sync ale_clock_gate ale_apb_regs
# The clock gate's kit cell, from the models that the own checks write.
LOCK_EVENTS_CELLS = $(wildcard $(OWN_DIR)/cells/asap7sc7p5t_SEQ_RVT_*.v)

# $(call lock_events_run,NAME,RTL FOLDER) runs the test in its folder, prints
# its result and leaves the status at 0 on a pass alone.
lock_events_run = out=$(LOCK_EVENTS_DIR)/$(1); mkdir -p $$out; \
  THREADS=$(THREADS) $(SIM_CHECK) lock_events_tb $(foreach module,$(LOCK_EVENTS_MODULES),$(2)/$(module).sv) \
    $(LOCK_EVENTS_CELLS) $(LOCK_EVENTS_TB) > $$out/sim.log 2>&1; \
  status=$$?; \
  grep -h '^lock-events: FAIL, .*: ' $$out/sim.log | head -6; \
  result="$$(grep -h '^lock-events: \(PASS\|FAIL\)' $$out/sim.log | tail -1)"; \
  echo "$${result:-lock-events: FAIL, no result (exit $$status), see $$out/sim.log}"; \
  test $$status -eq 0 && [[ "$$result" == "lock-events: PASS"* ]]

.PHONY: metal-lock-events metal-lock-events-case

metal-lock-events: $(METAL_DESIGN) $(CELL_MODELS)
	@$(call lock_events_run,release_1_4,$(METAL_SRC)/rtl)

# BAD INPUTS
# The 1.3 RTL, a gate on the stored LOCK_LOST bit, and locked_seen gated for
# both events in place of the two event terms. Each must fail in its own case.
LOCK_EVENTS_CASES := stored_gate seen_gate

metal-lock-events-case: $(METAL_DESIGN) $(ECO_DESIGN) $(CELL_MODELS) $(foreach name,$(LOCK_EVENTS_CASES),tests/cases/lock_events_$(name).patch)
	@for name in $(LOCK_EVENTS_CASES); do \
	  rm -rf $(LOCK_EVENTS_DIR)/$$name/src && mkdir -p $(LOCK_EVENTS_DIR)/$$name/src && \
	  cp -r $(METAL_SRC)/rtl $(LOCK_EVENTS_DIR)/$$name/src/ && \
	  patch -s -d $(LOCK_EVENTS_DIR)/$$name/src -p1 < tests/cases/lock_events_$$name.patch || exit 1; \
	done
	@failed_as_expected=0; passed_wrongly=""; \
	check_case() { \
	  if [ $$2 -ne 0 ] && echo "$$3" | grep -q -- "^lock-events: FAIL, $$4: "; then \
	    failed_as_expected=$$((failed_as_expected + 1)); \
	  else \
	    passed_wrongly="$$passed_wrongly $$1"; \
	  fi; \
	}; \
	echo "=== lock events on the 1.3 RTL"; \
	output="$$($(call lock_events_run,release_1_3,$(ECO_SRC)/rtl))"; status=$$?; echo "$$output"; \
	check_case release_1_3 $$status "$$output" "lock rising at the edge that ends W"; \
	echo "=== lock events with the stored LOCK_LOST bit gated"; \
	output="$$($(call lock_events_run,stored_gate,$(LOCK_EVENTS_DIR)/stored_gate/src/rtl))"; status=$$?; echo "$$output"; \
	check_case stored_gate $$status "$$output" "loss while enabled, then a disable"; \
	echo "=== lock events with locked_seen gated for both events"; \
	output="$$($(call lock_events_run,seen_gate,$(LOCK_EVENTS_DIR)/seen_gate/src/rtl))"; status=$$?; echo "$$output"; \
	check_case seen_gate $$status "$$output" "disable of a locked PLL"; \
	echo "metal-lock-events-case: $$failed_as_expected of 3 bad inputs failed in their own case$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"
