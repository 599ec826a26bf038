# RELEASE 1.10: THE LMS CORRELATES THE RESIDUAL
# The LMS takes the tone's fundamental out of each sample before its mixers,
# and the tone rule refuses the bins on which a harmonic folds next to the
# tone or DC. The change follows the 1.8 patches on a copy of the released
# RTL and testbench, and each grade's product is laid out again from it with
# the revisions' flow (lp/lp.mk, grades 850r and 950r): levels ale_top_lp10
# and ale_top_950_lp10.
LP10_DIR := build/lp10
LP10_SRC := $(LP10_DIR)/src
LP10_DESIGN := $(LP10_DIR)/design.json
LP10_DESIGN_950 := build/lp10_950/design.json
LP10_PATCHES := $(LPM_PATCHES) eco/rtl_1_10.patch eco/tb_1_10.patch
LP10_RTL_FILES = $(addprefix $(LP10_SRC)/,$(RTL_FILES))

.PHONY: lp10-src

lp10-src: $(LP10_DESIGN) $(LP10_DESIGN_950)

$(LP10_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard $(LP10_PATCHES)) eco/design_copy.py
	rm -rf $(LP10_SRC)
	mkdir -p $(LP10_SRC)
	cp -r rtl tb design.json $(LP10_SRC)/
	for patch in $(LP10_PATCHES); do patch -s -d $(LP10_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(LP10_SRC)/design.json $(LP10_SRC) $@

$(LP10_DESIGN_950): $(LP10_DESIGN) g950/design_grade.py
	@mkdir -p $(dir $@)
	python3 g950/design_grade.py $< $@ $(G950_PERIOD_NS) $(lp_flow_config_950r) $(lp_sdc_950r)

# BENCH OF THE 1.10 COPY
# The bench with coverage and mutants on the 850 MHz copy, and the bench
# alone at the 950 MHz period, as CI runs them.
.PHONY: lp10-bench-full lp10-950-bench

lp10-bench-full: $(LP10_DESIGN)
	signoff run signoff/ale_top_lp10.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/lp10_bench_full

lp10-950-bench: $(LP10_DESIGN_950)
	signoff run signoff/ale_top_950_lp10.toml -j $(THREADS) --only lock,design,bench --out build/signoff/lp10_950_bench

# PROGRAMMING EXAMPLE ON CHOSEN TONES
# The note's programming example on the whole top at each bin and start
# phase below, up to 76 updates at WIN 6 and MU 1. On an allowed bin ORTH3
# must settle within 7% of its first-order equilibrium with ORTH2 and ORTH4
# near 0, and the 3rd harmonic must fall 20 dB; on a refused bin nothing may
# adapt. No harmonic may be added on either.
LMS_TONE_BINS := 149 307 383 389
LMS_TONE_PHASES := 0.3 1.9 3.5 5.1
LMS_TONE_DIR := $(LP10_DIR)/tests/lms_tone
LMS_TONE_RTL ?= $(LP10_SRC)/rtl
LMS_TONE_ARGS ?= +define+LMS_WINDOW_ARITHMETIC
LMS_TONE_JOBS ?= $(THREADS)

# With LMS_TONE_NETLIST the bench runs on that netlist, with the package of
# the RTL in $(2) and the kit's cell models, in place of the RTL.
LMS_TONE_NETLIST ?=
lms_tone_sources = $(if $(LMS_TONE_NETLIST),$(2)/ale_pkg.sv $(LMS_TONE_NETLIST),$(addprefix $(2)/,$(notdir $(RTL_FILES))))
lms_tone_case = THREADS=1 $(SIM_CHECK) lms_tone_tb --timescale 1ns/1ps $(addprefix -v ,$(CELL_MODEL_FILES)) $(MACRO_MODELS) \
  $(lms_tone_sources) tests/lms_tone_tb.sv $(LMS_TONE_ARGS) $(1)

.PHONY: lms-tone lms-tone-case lms-tone-window-case

# With LMS_WINDOW_ARITHMETIC the bench also checks every update against the
# note's window arithmetic.
lms-tone: $(LP10_DESIGN) $(CELL_MODELS)
	@rm -rf $(LMS_TONE_DIR)
	@mkdir -p $(LMS_TONE_DIR)
	@for bin in $(LMS_TONE_BINS); do for phase in $(LMS_TONE_PHASES); do echo "$$bin $$phase"; done; done | \
	  xargs -P $(LMS_TONE_JOBS) -L 1 sh -c '$(call lms_tone_case,+bin=$$0 +phase=$$1,$(LMS_TONE_RTL)) \
	    > $(LMS_TONE_DIR)/bin$$0_phase$$1.log 2>&1'
	@cases=0; passed=0; \
	for log in $(LMS_TONE_DIR)/bin*.log; do \
	  cases=$$((cases + 1)); \
	  grep -h '^lms-tone: bin\|^lms-tone: window\|^lms-tone: restart' $$log; \
	  grep -h '^lms-tone: FAIL\|rror' $$log | head -3; \
	  grep -q '^lms-tone: PASS' $$log && ! grep -q '^lms-tone: FAIL' $$log && passed=$$((passed + 1)); \
	done; \
	if [ $$cases -eq $$(( $(words $(LMS_TONE_BINS)) * $(words $(LMS_TONE_PHASES)) )) ] && [ $$passed -eq $$cases ]; then \
	  echo "lms-tone: PASS, $$passed of $$cases cases"; \
	else \
	  echo "lms-tone: FAIL, $$passed of $$cases cases passed"; exit 1; \
	fi

# The same cases on the products' 1.8 RTL, which sums the whole sample and
# adapts on every coprime bin, must fail.
lms-tone-case: $(LPM_DESIGN) $(CELL_MODELS)
	@output="$$($(MAKE) --no-print-directory lms-tone LMS_TONE_RTL=$(LPM_SRC)/rtl LMS_TONE_ARGS= \
	  LMS_TONE_DIR=$(LP10_DIR)/tests/lms_tone_1_8 2>&1)"; \
	status=$$?; echo "$$output" | grep '^lms-tone: \(PASS\|FAIL\), [0-9]'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^lms-tone: FAIL, [0-9]* of'; then \
	  echo "lms-tone-case: the 1.8 RTL failed the programming example, as it must"; \
	else \
	  echo "lms-tone-case: FAIL, the 1.8 RTL passed the programming example"; exit 1; \
	fi

# The canceller's product taken one bit short (>>> 4 for >>> 5) must fail the
# window arithmetic on one case.
LMS_TONE_WRONG := $(LP10_DIR)/tests/lms_tone_wrong
lms-tone-window-case: $(LP10_DESIGN) $(CELL_MODELS)
	@rm -rf $(LMS_TONE_WRONG) && mkdir -p $(LMS_TONE_WRONG) && cp -r $(LP10_SRC)/rtl $(LMS_TONE_WRONG)/
	@sed -i 's/fund_product >>> 5/fund_product >>> 4/' $(LMS_TONE_WRONG)/rtl/ale_lms.sv
	@grep -q 'fund_product >>> 4' $(LMS_TONE_WRONG)/rtl/ale_lms.sv || { echo "lms-tone-window-case: FAIL, the product was not changed"; exit 1; }
	@$(call lms_tone_case,+bin=149 +phase=0.3,$(LMS_TONE_WRONG)/rtl) > $(LMS_TONE_WRONG)/case.log 2>&1; \
	if grep -q "the note's arithmetic gives" $(LMS_TONE_WRONG)/case.log; then \
	  grep -m 1 "the note's arithmetic gives" $(LMS_TONE_WRONG)/case.log; \
	  echo "lms-tone-window-case: the wrong product failed the window arithmetic, as it must"; \
	else \
	  echo "lms-tone-window-case: FAIL, the wrong product passed the window arithmetic"; exit 1; \
	fi

# Sign-off's mutant 30 on the 1.10 copy: bit 10 of alpha held at 1 where the
# step is added (alpha_sum). The locked bench does not see it; the window
# arithmetic of the programming example must.
LMS_TONE_MUTANT := $(LP10_DIR)/tests/lms_tone_mutant30
.PHONY: lms-tone-mutant-case
lms-tone-mutant-case: $(LP10_DESIGN) $(CELL_MODELS)
	@rm -rf $(LMS_TONE_MUTANT) && mkdir -p $(LMS_TONE_MUTANT) && cp -r $(LP10_SRC)/rtl $(LMS_TONE_MUTANT)/
	@sed -i "s/assign alpha_sum = 18'(alpha) + 18'(fund_scaled);/assign alpha_sum = 18'(\$$signed({alpha[15:11], 1'b1, alpha[9:0]})) + 18'(fund_scaled);/" \
	  $(LMS_TONE_MUTANT)/rtl/ale_lms.sv
	@grep -q "alpha\[15:11\], 1'b1, alpha\[9:0\]" $(LMS_TONE_MUTANT)/rtl/ale_lms.sv || \
	  { echo "lms-tone-mutant-case: FAIL, the adder was not changed"; exit 1; }
	@$(call lms_tone_case,+bin=149 +phase=0.3,$(LMS_TONE_MUTANT)/rtl) > $(LMS_TONE_MUTANT)/case.log 2>&1; \
	if grep -q "the note's arithmetic gives" $(LMS_TONE_MUTANT)/case.log; then \
	  grep -m 1 "the note's arithmetic gives" $(LMS_TONE_MUTANT)/case.log; \
	  echo "lms-tone-mutant-case: mutant 30 failed the window arithmetic, as it must"; \
	else \
	  echo "lms-tone-mutant-case: FAIL, mutant 30 passed the window arithmetic"; exit 1; \
	fi

# PROGRAMMING EXAMPLE ON THE 850 MHZ PRODUCT
# The programming example at bins 149 and 389, four start phases each, on the
# RTL that the 850 MHz product ships (lms-example, in CI) and on the final
# netlist of its layout (lms-example-netlist). ORTH3 must settle within 7% of
# -3,771 over updates 47 to 76, ORTH2 and ORTH4 must stay within 100 codes
# of 0, the 3rd harmonic must fall 20 dB and no harmonic may be added. The
# bench reads the block at its ports alone, so RTL and netlist are judged
# alike.
LMS_EXAMPLE_BINS := 149 389
LMS_EXAMPLE_NETLIST := $(lp_dir_850r)/rev/pnr/ale_top/final.v
LMS_EXAMPLE_NETLIST_1_8 := $(call lpm_layout,850)/final.v
lms_example = $(MAKE) --no-print-directory lms-tone LMS_TONE_BINS="$(LMS_EXAMPLE_BINS)" LMS_TONE_ARGS= \
  LMS_TONE_RTL=$(1) LMS_TONE_NETLIST=$(2) LMS_TONE_DIR=$(LP10_DIR)/tests/$(3)

.PHONY: lms-example lms-example-netlist lms-example-case lms-example-netlist-case

lms-example: $(LP10_DESIGN) $(CELL_MODELS)
	@$(call lms_example,$(LP10_SRC)/rtl,,lms_example)

lms-example-netlist: $(LP10_DESIGN) $(CELL_MODELS)
	@test -s $(LMS_EXAMPLE_NETLIST) || { echo "lms-example-netlist: FAIL, no final netlist $(LMS_EXAMPLE_NETLIST)"; exit 1; }
	@$(call lms_example,$(LP10_SRC)/rtl,$(LMS_EXAMPLE_NETLIST),lms_example_netlist)

# The same cases on the release 1.8 RTL (lms-example-case, in CI) and on the
# final netlist of ale_top_lp_metal (lms-example-netlist-case, which needs
# make lpm-850-final) must fail.
lms_example_case = output="$$($(call lms_example,$(1),$(2),$(3)) 2>&1)"; status=$$?; \
  echo "$$output" | grep '^lms-tone: \(PASS\|FAIL\), [0-9]'; \
  if [ $$status -ne 0 ] && echo "$$output" | grep -q '^lms-tone: FAIL, [0-9]* of'; then \
    echo "$(4): the release 1.8 $(5) failed the programming example, as it must"; \
  else \
    echo "$(4): FAIL, the release 1.8 $(5) passed the programming example"; exit 1; \
  fi

lms-example-case: $(LPM_DESIGN) $(CELL_MODELS)
	@$(call lms_example_case,$(LPM_SRC)/rtl,,lms_example_1_8,lms-example-case,RTL)

lms-example-netlist-case: $(LPM_DESIGN) $(CELL_MODELS)
	@test -s $(LMS_EXAMPLE_NETLIST_1_8) || { echo "lms-example-netlist-case: FAIL, no final netlist $(LMS_EXAMPLE_NETLIST_1_8)"; exit 1; }
	@$(call lms_example_case,$(LPM_SRC)/rtl,$(LMS_EXAMPLE_NETLIST_1_8),lms_example_netlist_1_8,lms-example-netlist-case,final netlist)

# POWER GATE ON THE RELEASE 1.10 SETTINGS
# The 850 MHz level's power gate holds the route estimate to 11.80 mW. The
# layout with the release 1.10 settings, no cell held out of the recovery and
# the slot's density of 0.40, read 12.395 mW there (T-16) and must stop at
# the gate. It runs from the level's floorplan in a copy of its folder.
LP10_GATE_CASE := gate_case
.PHONY: lp10-gate-settings-case

lp10-gate-settings-case: $(LP10_DESIGN)
	@$(MAKE) --no-print-directory lp10-rev-floorplan
	@rm -rf $(LP10_DIR)/$(LP10_GATE_CASE) && cp -a $(LP10_DIR)/rev $(LP10_DIR)/$(LP10_GATE_CASE)
	@cd $(LP10_DIR)/$(LP10_GATE_CASE)/pnr/results/asap7/ale_top/base && rm -f 3_* 4_* 5_* 6_* route.guide
	@rm -rf $(LP10_DIR)/$(LP10_GATE_CASE)/power $(LP10_DIR)/$(LP10_GATE_CASE)/pnr/ale_top/final.*
	@$(MAKE) --no-print-directory lp10-rev-final LP_REV_DIR=$(LP10_DIR)/$(LP10_GATE_CASE) LP_TRIAL=$(LP10_GATE_CASE) \
	  RECOVERY_HOLD_SLACK= PLACE_DENSITY=0.40 > $(LP10_DIR)/$(LP10_GATE_CASE).log 2>&1; \
	status=$$?; grep '^gate: route estimate' $(LP10_DIR)/$(LP10_GATE_CASE).log; \
	if [ $$status -ne 0 ] && grep -q '^gate: route estimate .*FAIL' $(LP10_DIR)/$(LP10_GATE_CASE).log; then \
	  echo "lp10-gate-settings-case: the release 1.10 settings stopped at the power gate, as they must"; \
	else \
	  echo "lp10-gate-settings-case: FAIL, the release 1.10 settings passed the power gate"; exit 1; \
	fi

# LMS WINDOWS ACROSS A WRITE OF LMS_CFG
# The 1.8 test of the LMS alone (lpm/lms_window.mk) on the 1.10 copy, with u
# held at 0 so that the canceller leaves every sample as it is, and without
# the windows that step alpha alone, which make lms-tone checks.
.PHONY: lp10-lms-window

lp10-lms-window: LMS_WINDOW_ARGS := +define+LMS_WARM_WINDOWS
lp10-lms-window: $(LP10_DESIGN) $(CELL_MODELS)
	@$(call lms_window_run,release_1_10,$(LP10_SRC)/rtl)
