SHELL := /bin/bash
TOP := ale_top
SIGNOFF_CONFIG := signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include g950/g950.mk
include spare/spare.mk
include metal/metal.mk
include metal/masks.mk
include metal/lock_events.mk
include lp/lp.mk
include lpm/lpm.mk
include lp10/lp10.mk
include views/views.mk
include tests/reset_cmd.mk

.PHONY: model-test all macros synth synth-count equivalence equivalence-synth bench early ci signoff views lock clean path-classes
.DEFAULT_GOAL := all

all: synth

# MACRO VIEWS
macros: $(MACRO_LIBS)

build/macros/%.lib: $(ASAP7_LIB_DIR)/%.lib macros/liberty_nopower.tcl
	tclsh macros/liberty_nopower.tcl $< $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS) design.json
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) into $(SYNTH_NETLIST), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error)|^(cells|registers|area) ' $(SYNTH_DIR)/synth.log

synth-count: $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(SYNTH_COUNT_DIR)
	@echo "synth-count: $(TOP) with its hierarchy kept, log in $(SYNTH_COUNT_DIR)/synth.log"
	@$(SYNTH_COUNT_RUN) > $(SYNTH_COUNT_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_COUNT_DIR)/synth.log; exit 1; }
	python3 tools/unit_counts.py $(SYNTH_COUNT_DIR)/synth.log $(TOP) | tee $(SYNTH_COUNT_DIR)/units.txt

# EQUIVALENCE
# Proves the last netlist of the placement flow, scan stitched and held off, against the RTL.
equivalence: $(SYNTH_NETLIST) $(MACRO_LIBS)
	@$(EQUIV_RUN) $(FLOW_NETLIST)

equivalence-synth: $(SYNTH_NETLIST) $(MACRO_LIBS)
	@$(EQUIV_RUN) $(SYNTH_NETLIST)

# SIGN-OFF
lock:
	signoff lock

# Every bench run passes on the RTL, so coverage and mutants run with the bench.
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The whole sign-off builds and signs off every level that a product is laid
# out from, four chains side by side: the 1.0 layout at 850 MHz and the 1.2
# layout at 950 MHz, whose routed layouts [frozen] compares with, and the
# low-power revision of each grade followed by the grade's release 1.10
# layout, the product. Each level is held to the project's own checks with
# the parasitics and workload power of its run. The changes made on routed
# layouts (the 1.1 ECO, the 1.3 spare cells, the 1.4 and 1.8 changes in metal)
# stay in the tree outside this run and CI; the release 1.10 commit f5e70ef
# builds and signs them off. The sources that several chains read (the
# patched copies, the syntheses they share and the simulation cell models)
# are written first, so that no two chains write the same file.
SIGNOFF_DIR := build/signoff/full
SIGNOFF_LOG_DIR := build/signoff/logs
SIGNOFF_SOURCES := macros eco-src g950-src metal-src lp-src lpm-src lp10-src g950-synth $(CELL_MODELS)
# For example SIGNOFF_ARGS=--record after a change that moves the figures.
SIGNOFF_ARGS ?=

.PHONY: signoff-850 signoff-950 signoff-lp signoff-lp950

signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_SOURCES)
	@mkdir -p $(SIGNOFF_LOG_DIR); status=0; \
	$(MAKE) --no-print-directory signoff-850 > $(SIGNOFF_LOG_DIR)/850.log 2>&1 & chain_850=$$!; \
	$(MAKE) --no-print-directory signoff-950 G950_SIGNOFF_PINS= > $(SIGNOFF_LOG_DIR)/950.log 2>&1 & chain_950=$$!; \
	$(MAKE) --no-print-directory signoff-lp > $(SIGNOFF_LOG_DIR)/lp.log 2>&1 & chain_lp=$$!; \
	$(MAKE) --no-print-directory signoff-lp950 > $(SIGNOFF_LOG_DIR)/lp950.log 2>&1 & chain_lp950=$$!; \
	wait $$chain_850 || status=1; \
	wait $$chain_950 || status=1; \
	wait $$chain_lp || status=1; \
	wait $$chain_lp950 || status=1; \
	cat $(SIGNOFF_LOG_DIR)/850.log $(SIGNOFF_LOG_DIR)/950.log $(SIGNOFF_LOG_DIR)/lp.log $(SIGNOFF_LOG_DIR)/lp950.log; \
	$(MAKE) --no-print-directory g950-pins-check || status=1; \
	echo "=== signoff: verdicts"; \
	grep -h '^SIGNOFF \|^own-checks: ' $(SIGNOFF_LOG_DIR)/850.log $(SIGNOFF_LOG_DIR)/950.log $(SIGNOFF_LOG_DIR)/lp.log \
	  $(SIGNOFF_LOG_DIR)/lp950.log; \
	exit $$status

signoff-850: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	slow_spef=$$(ls $(SIGNOFF_DIR)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) \
	  CHECK_SPEF=$$slow_spef CHECK_POWER=$(SIGNOFF_DIR)/power/instances.tsv || status=1; \
	exit $$status

signoff-950:
	@$(MAKE) --no-print-directory g950-signoff

signoff-lp:
	@status=0; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory lp10-signoff || status=1; \
	exit $$status

signoff-lp950:
	@status=0; \
	$(MAKE) --no-print-directory lp950-signoff || status=1; \
	$(MAKE) --no-print-directory lp10_950-signoff || status=1; \
	exit $$status

# PATH CLASSES
# The worst setup slack of each class of path (crossing, corrector, PLL, west
# input, east output) from each level's sign-off run, for the run records.
# It also counts the endpoints of each unit below PATH_CLASS_BELOW ps of slack.
PATH_CLASS_RUNS := $(SIGNOFF_DIR) build/signoff/g950 build/signoff/lp build/signoff/lp950 build/signoff/lp10 \
  build/signoff/lp10_950
PATH_CLASS_BELOW ?= 124

path-classes:
	@status=0; \
	for run in $(PATH_CLASS_RUNS); do \
	  echo "=== $$run"; \
	  python3 flow/path_classes.py $$run --below $(PATH_CLASS_BELOW) || status=1; \
	done; \
	exit $$status

# MODEL TESTS
model-test:
	python3 -m pytest -q tests

# CI
# Independent groups of steps run side by side, each in its own order and
# build folders, with the thread counts that tools.mk and the flow pin. A step
# that fails does not stop the rest of its group. The shared sources (SRAM
# views, the patched copies, the syntheses that several groups read and the
# cell models) are written first, three at a time.
CI_PREPARE := check-tools
CI_GROUP_models := model-test bench reset-cmd reset-cmd-case
CI_GROUP_layout := synth global-place equivalence early check-floorplan check-floorplan-case place
CI_GROUP_bench950 := g950-bench
CI_GROUP_layout950 := g950-global-place g950-check-floorplan g950-check-floorplan-case g950-early g950-place
CI_GROUP_lp := lp-lock-events metal-lock-events-case lp-rev-global-place lp-equivalence-placed lp-early lp-check-floorplan \
  lp-check-floorplan-case
CI_GROUP_lp950 := lp950-rev-global-place lp950-equivalence-placed lp950-early lp950-check-floorplan \
  lp950-check-floorplan-case
CI_GROUP_product := lp10-bench-full lms-example lms-example-case
CI_GROUP_lp10 := lp10-rev-global-place lp10-equivalence-placed lp10-early lp10-check-floorplan lp10-check-floorplan-case
CI_GROUP_lp10_950 := lp10_950-rev-global-place lp10_950-equivalence-placed lp10_950-early lp10_950-check-floorplan \
  lp10_950-check-floorplan-case lp10-950-bench
CI_GROUP_tones := lms-tone lms-tone-case lms-tone-window-case lms-tone-mutant-case lp10-lms-window lpm-lms-window-case
CI_GROUPS := models layout bench950 layout950 lp lp950 product lp10 lp10_950 tones
CI_STEPS := $(CI_PREPARE) $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))
CI_LOG_DIR := build/ci

ci:
	@mkdir -p $(CI_LOG_DIR); rm -f $(CI_LOG_DIR)/*.log; \
	run_steps() { \
	  for step in "$$@"; do \
	    echo "=== ci: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; fi; \
	    echo "ci-step: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  done; \
	}; \
	start=$$(date +%s); \
	run_steps $(CI_PREPARE) > $(CI_LOG_DIR)/prepare.log 2>&1; \
	$(MAKE) --no-print-directory -j 3 macros eco-src g950-src metal-src lp-src lpm-src lp10-src \
	  $(CELL_MODELS) >> $(CI_LOG_DIR)/prepare.log 2>&1; \
	cat $(CI_LOG_DIR)/prepare.log; \
	pids=""; \
	$(foreach group,$(CI_GROUPS),run_steps $(CI_GROUP_$(group)) > $(CI_LOG_DIR)/$(group).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid; done; \
	for group in $(CI_GROUPS); do echo "##### ci group $$group"; cat $(CI_LOG_DIR)/$$group.log; done; \
	passed=$$(cat $(CI_LOG_DIR)/*.log | grep -c '^ci-step: .* passed in'); \
	failed_steps=$$(cat $(CI_LOG_DIR)/*.log | sed -n 's/^ci-step: \(.*\) failed in .*/\1/p' | tr '\n' ' '); \
	failed=$$(echo $$failed_steps | wc -w); \
	grep -h '^ci-step:' $(CI_LOG_DIR)/*.log; \
	echo "ci: all groups done in $$(( $$(date +%s) - start )) s"; \
	mkdir -p build; \
	echo "ci: $$passed passed, $$failed failed$${failed_steps:+ (}$${failed_steps% }$${failed_steps:+)}" | tee build/ci_summary.txt; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

clean:
	rm -rf build/synth build/macros $(EQUIV_DIR) build/signoff build/own build/own_eco1 build/views build/eco1 build/g950 build/own_950 \
  build/ci_summary.txt build/spare build/own_spare build/own_spare_950 build/ci build/m14 build/metal \
  build/own_metal build/own_metal_950 build/views_1_2 build/views_1_3 build/views_1_4 build/lp build/lp950 build/own_lp \
  build/own_lp950
