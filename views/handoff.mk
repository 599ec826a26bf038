# HANDED-OFF LEVELS
# The level whose views each grade hands off. A grade moves to another level
# only once that level passes its gate.
HANDOFF_850 := ale_top_lp10
HANDOFF_950 := ale_top_950_lp10

# SOURCE LEVELS
HANDOFF_LEVELS := ale_top_lp10 ale_top_lp_metal ale_top_lp ale_top_metal ale_top_950_lp10 ale_top_950_lp_metal \
  ale_top_950_lp ale_top_950_metal

HANDOFF_GRADE_ale_top_lp10 := 850
HANDOFF_TARGET_ale_top_lp10 := lp10-rev-final
HANDOFF_LAYOUT_ale_top_lp10 := build/lp10/rev/pnr/ale_top
HANDOFF_SIGNOFF_ale_top_lp10 := build/signoff/lp10
HANDOFF_CONFIG_ale_top_lp10 := signoff/ale_top_lp10.toml
HANDOFF_OWN_ale_top_lp10 := build/own_lp10
HANDOFF_FUNC_SDC_ale_top_lp10 := constraints/func_lp10.sdc
HANDOFF_SHIFT_SDC_ale_top_lp10 := constraints/shift.sdc

HANDOFF_GRADE_ale_top_lp_metal := 850
HANDOFF_TARGET_ale_top_lp_metal := lpm-850-final
HANDOFF_LAYOUT_ale_top_lp_metal := $(call lpm_layout,850)
HANDOFF_SIGNOFF_ale_top_lp_metal := $(call lpm_signoff_dir,850)
HANDOFF_CONFIG_ale_top_lp_metal := $(lpm_config_850)
HANDOFF_OWN_ale_top_lp_metal := $(call lpm_own_dir,850)
HANDOFF_FUNC_SDC_ale_top_lp_metal := constraints/func.sdc
HANDOFF_SHIFT_SDC_ale_top_lp_metal := constraints/shift.sdc

HANDOFF_GRADE_ale_top_lp := 850
HANDOFF_TARGET_ale_top_lp := lp-rev-final
HANDOFF_LAYOUT_ale_top_lp := build/lp/rev/pnr/ale_top
HANDOFF_SIGNOFF_ale_top_lp := build/signoff/lp
HANDOFF_CONFIG_ale_top_lp := signoff/ale_top_lp.toml
HANDOFF_OWN_ale_top_lp := build/own_lp
HANDOFF_FUNC_SDC_ale_top_lp := constraints/func.sdc
HANDOFF_SHIFT_SDC_ale_top_lp := constraints/shift.sdc

HANDOFF_GRADE_ale_top_metal := 850
HANDOFF_TARGET_ale_top_metal := metal-850-final
HANDOFF_LAYOUT_ale_top_metal := $(call metal_layout,850)
HANDOFF_SIGNOFF_ale_top_metal := build/signoff/metal_850
HANDOFF_CONFIG_ale_top_metal := signoff/ale_top_metal.toml
HANDOFF_OWN_ale_top_metal := build/own_metal
HANDOFF_FUNC_SDC_ale_top_metal := constraints/func.sdc
HANDOFF_SHIFT_SDC_ale_top_metal := constraints/shift.sdc

HANDOFF_GRADE_ale_top_950_lp10 := 950
HANDOFF_TARGET_ale_top_950_lp10 := lp10_950-rev-final
HANDOFF_LAYOUT_ale_top_950_lp10 := build/lp10_950/rev/pnr/ale_top
HANDOFF_SIGNOFF_ale_top_950_lp10 := build/signoff/lp10_950
HANDOFF_CONFIG_ale_top_950_lp10 := signoff/ale_top_950_lp10.toml
HANDOFF_OWN_ale_top_950_lp10 := build/own_lp10_950
HANDOFF_FUNC_SDC_ale_top_950_lp10 := constraints/func_950_lp10.sdc
HANDOFF_SHIFT_SDC_ale_top_950_lp10 := constraints/shift_950.sdc

HANDOFF_GRADE_ale_top_950_lp_metal := 950
HANDOFF_TARGET_ale_top_950_lp_metal := lpm-950-final
HANDOFF_LAYOUT_ale_top_950_lp_metal := $(call lpm_layout,950)
HANDOFF_SIGNOFF_ale_top_950_lp_metal := $(call lpm_signoff_dir,950)
HANDOFF_CONFIG_ale_top_950_lp_metal := $(lpm_config_950)
HANDOFF_OWN_ale_top_950_lp_metal := $(call lpm_own_dir,950)
HANDOFF_FUNC_SDC_ale_top_950_lp_metal := constraints/func_950.sdc
HANDOFF_SHIFT_SDC_ale_top_950_lp_metal := constraints/shift_950.sdc

HANDOFF_GRADE_ale_top_950_lp := 950
HANDOFF_TARGET_ale_top_950_lp := lp950-rev-final
HANDOFF_LAYOUT_ale_top_950_lp := build/lp950/rev/pnr/ale_top
HANDOFF_SIGNOFF_ale_top_950_lp := build/signoff/lp950
HANDOFF_CONFIG_ale_top_950_lp := signoff/ale_top_950_lp.toml
HANDOFF_OWN_ale_top_950_lp := build/own_lp950
HANDOFF_FUNC_SDC_ale_top_950_lp := constraints/func_950.sdc
HANDOFF_SHIFT_SDC_ale_top_950_lp := constraints/shift_950.sdc

HANDOFF_GRADE_ale_top_950_metal := 950
HANDOFF_TARGET_ale_top_950_metal := metal-950-final
HANDOFF_LAYOUT_ale_top_950_metal := $(call metal_layout,950)
HANDOFF_SIGNOFF_ale_top_950_metal := build/signoff/metal_950
HANDOFF_CONFIG_ale_top_950_metal := signoff/ale_top_950_metal.toml
HANDOFF_OWN_ale_top_950_metal := build/own_metal_950
HANDOFF_FUNC_SDC_ale_top_950_metal := constraints/func_950.sdc
HANDOFF_SHIFT_SDC_ale_top_950_metal := constraints/shift_950.sdc

# Each level's views have a folder of their own, so that a grade that changes
# level never reads a copy written from the other one.
level_views = build/views/$(1)

# GATE
HANDOFF_PENDING ?= signoff/pending
HANDOFF_SUMMARY_850 ?= $(HANDOFF_OWN_$(HANDOFF_850))/own_checks.txt
HANDOFF_SUMMARY_950 ?= $(HANDOFF_OWN_$(HANDOFF_950))/own_checks.txt
handoff_level = $(HANDOFF_$*)

.PHONY: views views-850 views-950 handoff-ready-850 handoff-ready-950 handoff-cases

handoff-ready-850 handoff-ready-950: handoff-ready-%:
	@python3 views/handoff_ready.py --level $(handoff_level) --def $(HANDOFF_LAYOUT_$(handoff_level))/final.def \
	  --report $(HANDOFF_SIGNOFF_$(handoff_level))/report.json --own $(HANDOFF_SUMMARY_$*) --pending $(HANDOFF_PENDING)

# VIEWS OF EACH GRADE
# A grade builds the layout of its own level only, and writes no view unless
# that level passes its gate. Each grade is tried, whatever the other gives.
views:
	@status=0; \
	$(MAKE) --no-print-directory views-850 || status=1; \
	$(MAKE) --no-print-directory views-950 || status=1; \
	$(MAKE) --no-print-directory released-abstract || status=1; \
	$(MAKE) --no-print-directory level-abstracts || status=1; \
	$(MAKE) --no-print-directory same-slot || status=1; \
	exit $$status

views-850 views-950: views-%:
	@test "$(HANDOFF_GRADE_$(handoff_level))" = $* || \
	  { echo "views-$*: FAIL, HANDOFF_$* = $(handoff_level) is not a level of the $* MHz grade"; exit 1; }
	@$(MAKE) --no-print-directory $(HANDOFF_TARGET_$(handoff_level)) || \
	  { echo "views-$*: STOP, no final layout of $(handoff_level), no view written"; exit 1; }
	@$(MAKE) --no-print-directory handoff-ready-$* || \
	  { echo "views-$*: STOP, $(handoff_level) is not ready for hand-off, no view written"; exit 1; }
	@$(MAKE) --no-print-directory layout-views VIEW_LEVEL=$(handoff_level) || \
	  { echo "views-$*: FAIL, the views of $(handoff_level) in $(call level_views,$(handoff_level)) failed a check"; exit 1; }
	@echo "views-$*: PASS, the views of $(handoff_level) in $(call level_views,$(handoff_level))"

# GATE ON BAD INPUTS
# A failed own check and a row of the 850 MHz level in a copy of the pending
# list each stop that grade before any view. A row of the 950 MHz level in
# the copy stops that grade alone,
# and make views still writes the 850 MHz views. Each case also holds the
# stopped grade's folder to no file newer than the case.
HANDOFF_CASES := build/views/cases/handoff
pending_without = awk -v level=$(1) '$$1 ~ ("-" level "$$") || index($$1, level ":") == 1 { next } { print }' $(HANDOFF_PENDING)
handoff_written = find $(call level_views,$(1)) -type f -newer $(HANDOFF_CASES)/start 2>/dev/null | head -1

handoff-cases:
	@test -f $(HANDOFF_PENDING) || { echo "handoff-cases: FAIL, no pending list $(HANDOFF_PENDING)"; exit 1; }
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@{ echo "own-checks: 7 passed, 1 failed (port-clock)"; \
	  echo "layout sha256 $$(sha256sum $(HANDOFF_LAYOUT_$(HANDOFF_850))/final.def | cut -d' ' -f1)"; } > $(HANDOFF_CASES)/own_failed.txt
	@$(call pending_without,$(HANDOFF_850)) > $(HANDOFF_CASES)/pending_clean
	@{ cat $(HANDOFF_CASES)/pending_clean; \
	  echo "port-clock-$(HANDOFF_850)  a row of the level, as a miss would leave it"; } > $(HANDOFF_CASES)/pending_row_850
	@{ $(call pending_without,$(HANDOFF_950)); \
	  echo "port-clock-$(HANDOFF_950)  a row of the level, as a miss would leave it"; } > $(HANDOFF_CASES)/pending_row_950
	@touch $(HANDOFF_CASES)/start
	@status=0; \
	for case in own_failed pending_row_850; do \
	  if [ $$case = own_failed ]; then \
	    args="HANDOFF_SUMMARY_850=$(HANDOFF_CASES)/own_failed.txt HANDOFF_PENDING=$(HANDOFF_CASES)/pending_clean"; \
	    reason="own checks 7 passed, 1 failed"; \
	  else \
	    args="HANDOFF_PENDING=$(HANDOFF_CASES)/pending_row_850"; reason="pending row"; \
	  fi; \
	  output="$$($(MAKE) --no-print-directory views-850 $$args 2>&1)"; result=$$?; \
	  echo "$$output" | grep '^handoff: \|^views-850: ' | tail -3; \
	  if [ $$result -ne 0 ] && echo "$$output" | grep '^handoff: FAIL' | grep -q "$$reason" && \
	    ! echo "$$output" | grep -q '^views: ' && [ -z "$$($(call handoff_written,$(HANDOFF_850)))" ]; then \
	    echo "handoff-cases: $$case stopped the 850 MHz views before any view, as it must"; \
	  else \
	    echo "handoff-cases: FAIL, $$case did not stop the 850 MHz views"; status=1; \
	  fi; \
	done; \
	output="$$($(MAKE) --no-print-directory views HANDOFF_PENDING=$(HANDOFF_CASES)/pending_row_950 2>&1)"; \
	result=$$?; \
	echo "$$output" | grep '^handoff: FAIL\|^handoff: PASS\|^views-[89]50: '; \
	if [ $$result -ne 0 ] && echo "$$output" | grep '^handoff: FAIL, $(HANDOFF_950) ' | grep -q 'pending row' && \
	  ! echo "$$output" | grep -q '^views: $(call level_views,$(HANDOFF_950))/' && \
	  [ -z "$$($(call handoff_written,$(HANDOFF_950)))" ]; then \
	  echo "handoff-cases: pending_row_950 stopped the 950 MHz views before any view, as it must"; \
	else \
	  echo "handoff-cases: FAIL, pending_row_950 did not stop the 950 MHz views"; status=1; \
	fi; \
	if echo "$$output" | grep -q '^handoff: PASS, $(HANDOFF_850) ' && \
	  echo "$$output" | grep -q '^views: $(call level_views,$(HANDOFF_850))/$(TOP).gds '; then \
	  echo "handoff-cases: pending_row_950 left the 850 MHz views of $(HANDOFF_850) written, as it must"; \
	else \
	  echo "handoff-cases: FAIL, pending_row_950 also stopped the 850 MHz views"; status=1; \
	fi; \
	exit $$status
