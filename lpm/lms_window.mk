# LMS WINDOWS ACROSS A WRITE OF LMS_CFG
# The top bench cannot place a write of LMS_CFG in a chosen core cycle, so the
# LMS is tested alone with a synthetic replica stream, and the write is placed
# in every cycle around a window's end. Each run writes a folder of its own.
LMS_WINDOW_DIR := $(LPM_DIR)/tests/lms_window
LMS_WINDOW_TB := tests/lms_window_tb.sv
LMS_WINDOW_MODULES := ale_pkg ale_clock_gate ale_lms
LMS_WINDOW_CELLS = $(wildcard $(OWN_DIR)/cells/asap7sc7p5t_SEQ_RVT_*.v)

# $(call lms_window_run,NAME,RTL FOLDER) runs the test in its folder, prints
# the first failure of each case and the result, and leaves the status at 0
# on a pass alone.
LMS_WINDOW_ARGS ?=
lms_window_run = out=$(LMS_WINDOW_DIR)/$(1); mkdir -p $$out; \
  THREADS=$(THREADS) $(SIM_CHECK) lms_window_tb $(foreach module,$(LMS_WINDOW_MODULES),$(2)/$(module).sv) \
    $(LMS_WINDOW_CELLS) $(LMS_WINDOW_TB) $(LMS_WINDOW_ARGS) > $$out/sim.log 2>&1; \
  status=$$?; \
  awk -F': ' '/^lms-window: FAIL, .*: / && !seen[$$2]++' $$out/sim.log; \
  result="$$(grep -h '^lms-window: \(PASS\|FAIL\)' $$out/sim.log | tail -1)"; \
  echo "$${result:-lms-window: FAIL, no result (exit $$status), see $$out/sim.log}"; \
  test $$status -eq 0 && [[ "$$result" == "lms-window: PASS"* ]]

.PHONY: lpm-lms-window lpm-lms-window-case

lpm-lms-window: $(LPM_DESIGN) $(CELL_MODELS)
	@$(call lms_window_run,release_1_8,$(LPM_SRC)/rtl)

# BAD INPUTS
# The 1.5 RTL without the change, the window ended on strobes >= last_strobe
# in its place, and the change with cfg_write taken one cycle late. Each must
# fail in its own cases.
LMS_WINDOW_GE_PATCH := tests/cases/lms_window_ge.patch
LMS_WINDOW_LATE_PATCH := tests/cases/lms_window_late.patch

lpm-lms-window-case: $(LP_SOURCE_DESIGN) $(LPM_DESIGN) $(CELL_MODELS) $(LMS_WINDOW_GE_PATCH) $(LMS_WINDOW_LATE_PATCH)
	@rm -rf $(LMS_WINDOW_DIR)/ge/src $(LMS_WINDOW_DIR)/late/src
	@mkdir -p $(LMS_WINDOW_DIR)/ge/src $(LMS_WINDOW_DIR)/late/src
	@cp -r $(LP_SRC)/rtl $(LMS_WINDOW_DIR)/ge/src/ && patch -s -d $(LMS_WINDOW_DIR)/ge/src -p1 < $(LMS_WINDOW_GE_PATCH)
	@cp -r $(LPM_SRC)/rtl $(LMS_WINDOW_DIR)/late/src/ && patch -s -d $(LMS_WINDOW_DIR)/late/src -p1 < $(LMS_WINDOW_LATE_PATCH)
	@failed_as_expected=0; passed_wrongly=""; \
	check_case() { \
	  local name=$$1 status=$$2 output="$$3"; shift 3; \
	  local expected; \
	  for expected in "$$@"; do \
	    if [ $$status -eq 0 ] || ! echo "$$output" | grep -q -- "^lms-window: FAIL, $$expected: "; then \
	      passed_wrongly="$$passed_wrongly $$name($$expected)"; \
	      return; \
	    fi; \
	  done; \
	  failed_as_expected=$$((failed_as_expected + 1)); \
	}; \
	echo "=== LMS windows on the 1.5 RTL"; \
	output="$$($(call lms_window_run,release_1_5,$(LP_SRC)/rtl))"; status=$$?; echo "$$output"; \
	check_case release_1_5 $$status "$$output" "case 1, WIN 4 to 2 past the new length" \
	  "case 2, WIN 1 to 3 at the window end" "case 2, WIN 9 to 0 at the window end" "case 2, MU 2 to 5 at the window end"; \
	echo "=== LMS windows ended on strobes >= last_strobe"; \
	output="$$($(call lms_window_run,ge,$(LMS_WINDOW_DIR)/ge/src/rtl))"; status=$$?; echo "$$output"; \
	check_case ge $$status "$$output" "case 1, WIN 4 to 2 past the new length" \
	  "case 2, WIN 1 to 3 at the window end" "case 2, WIN 9 to 0 at the window end" "case 2, MU 2 to 5 at the window end"; \
	echo "=== LMS windows with cfg_write one cycle late"; \
	output="$$($(call lms_window_run,late,$(LMS_WINDOW_DIR)/late/src/rtl))"; status=$$?; echo "$$output"; \
	check_case late $$status "$$output" \
	  "case 2, WIN 1 to 3 at the window end" "case 2, WIN 9 to 0 at the window end" "case 2, MU 2 to 5 at the window end"; \
	echo "lpm-lms-window-case: $$failed_as_expected of 3 bad inputs failed in their own cases$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"
