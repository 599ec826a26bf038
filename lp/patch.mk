# POWER PATCH
# Clock gates on held registers that the 1.4 RTL writes with an enable. The
# patch runs the locked 1.4 bench and the lock-event test, and it is proved
# equal to the 1.4 RTL through a synthesis of the patched copy.
LP_PATCH_DIR := build/lp/patch

# BENCH OF THE PATCHED COPY
.PHONY: lp-bench lp-bench-full

lp-bench: $(LP_DESIGN)
	signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/$(LP_NAME)_bench

lp-bench-full: $(LP_DESIGN)
	signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/$(LP_NAME)_bench_full

# LOCK EVENTS
# The patch leaves the register file and the modules that the test compiles
# as they are in 1.4, so this run repeats the 1.4 result on the patched copy.
.PHONY: lp-lock-events

lp-lock-events: LOCK_EVENTS_DIR := $(LP_PATCH_DIR)/lock_events
lp-lock-events: $(LP_DESIGN) $(CELL_MODELS)
	@$(call lock_events_run,release_1_5,$(LP_SRC)/rtl)

# SYNTHESIS OF THE PATCHED RTL
LP_PATCH_SYNTH_DIR := $(LP_PATCH_DIR)/synth
LP_PATCH_NETLIST := $(LP_PATCH_SYNTH_DIR)/ale_top.v

$(LP_PATCH_NETLIST): $(LP_DESIGN) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(LP_PATCH_SYNTH_DIR)
	@echo "lp-patch-synth: patched RTL into $@, log in $(LP_PATCH_SYNTH_DIR)/synth.log"
	@$(call synth_run,$(LP_PATCH_SYNTH_DIR),$(LP_RTL_FILES)) > $(LP_PATCH_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(LP_PATCH_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error)|^(cells|registers|area) ' $(LP_PATCH_SYNTH_DIR)/synth.log

# EQUIVALENCE
# The synthesized netlist is proved against the patched RTL, then against the
# 1.4 synthesis with each added gate taken as the enable of the registers
# behind it, and that synthesis against the 1.4 RTL. A direct proof of the
# netlist against the 1.4 RTL with gates taken as enables was left undecided
# after the checker's 30 minutes; it stays as a target of its own.
LP_PATCH_EQUIV_DIR := $(LP_PATCH_DIR)/equivalence

.PHONY: lp-patch-synth lp-patch-equivalence lp-patch-equivalence-direct

lp-patch-synth: $(LP_PATCH_NETLIST)

lp-patch-equivalence: $(LP_PATCH_NETLIST) $(METAL_SYNTH_NETLIST) $(MACRO_LIBS)
	@status=0; \
	echo "=== netlist against the patched RTL"; \
	$(call equiv_run,$(LP_PATCH_EQUIV_DIR)/patch,$(LP_RTL_FILES),$(LP_PATCH_SYNTH_DIR)/stages) $(LP_PATCH_NETLIST) || status=1; \
	echo "=== netlist against the 1.4 synthesis, added gates as enables"; \
	GATES_AS_ENABLES=1 $(call equiv_netlist_run,$(LP_PATCH_EQUIV_DIR)/release_1_4_netlist,$(abspath $(METAL_SYNTH_NETLIST))) \
	  $(LP_PATCH_NETLIST) || status=1; \
	echo "=== 1.4 synthesis against the 1.4 RTL"; \
	$(call equiv_run,$(LP_PATCH_EQUIV_DIR)/release_1_4_synth,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages) $(METAL_SYNTH_NETLIST) || status=1; \
	exit $$status

lp-patch-equivalence-direct: $(LP_PATCH_NETLIST) $(METAL_SYNTH_NETLIST) $(MACRO_LIBS)
	@$(call equiv_gated_run,$(LP_PATCH_EQUIV_DIR)/release_1_4,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages) $(LP_PATCH_NETLIST)

# BAD INPUT
# The patch with the gate of coef3 opened by the strobe of coef2, so that coef3
# never loads after reset. The proof against the 1.4 synthesis must not pass,
# the direct proof against the 1.4 RTL, which the good patch leaves undecided,
# must end in a difference, and the bench must fail on it.
LP_WRONG_PATCH := tests/cases/power_patch_wrong.patch
LP_WRONG_DIR := $(LP_PATCH_DIR)/wrong
LP_WRONG_SRC := $(LP_WRONG_DIR)/src
LP_WRONG_DESIGN := $(LP_WRONG_DIR)/design.json
LP_WRONG_NETLIST := $(LP_WRONG_DIR)/synth/ale_top.v
LP_WRONG_RTL_FILES = $(addprefix $(LP_WRONG_SRC)/,$(RTL_FILES))

$(LP_WRONG_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard $(METAL_PATCHES)) $(LP_WRONG_PATCH) eco/design_copy.py
	rm -rf $(LP_WRONG_SRC)
	mkdir -p $(LP_WRONG_SRC)
	cp -r rtl tb design.json $(LP_WRONG_SRC)/
	for patch in $(METAL_PATCHES) $(LP_WRONG_PATCH); do patch -s -d $(LP_WRONG_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(LP_WRONG_SRC)/design.json $(LP_WRONG_SRC) $@

$(LP_WRONG_NETLIST): $(LP_WRONG_DESIGN) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(LP_WRONG_DIR)/synth
	@$(call synth_run,$(LP_WRONG_DIR)/synth,$(LP_WRONG_RTL_FILES)) > $(LP_WRONG_DIR)/synth/synth.log 2>&1 || \
	  { tail -30 $(LP_WRONG_DIR)/synth/synth.log; exit 1; }

.PHONY: lp-patch-equivalence-case lp-bench-case

lp-patch-equivalence-case: $(LP_WRONG_NETLIST) $(METAL_SYNTH_NETLIST) $(MACRO_LIBS)
	@GATES_AS_ENABLES=1 $(call equiv_netlist_run,$(LP_WRONG_DIR)/equivalence,$(abspath $(METAL_SYNTH_NETLIST))) $(LP_WRONG_NETLIST); \
	$(call equiv_gated_run,$(LP_WRONG_DIR)/equivalence_direct,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages) $(LP_WRONG_NETLIST); \
	netlist="$$(cat $(LP_WRONG_DIR)/equivalence/verdict 2>/dev/null)"; \
	direct="$$(cat $(LP_WRONG_DIR)/equivalence_direct/verdict 2>/dev/null)"; \
	echo "lp-patch-equivalence-case: against the 1.4 synthesis '$${netlist:-no verdict}', against the 1.4 RTL '$${direct:-no verdict}'"; \
	if [ -n "$$netlist" ] && [ "$$netlist" != equivalent ] && [ "$$direct" = different ]; then \
	  echo "lp-patch-equivalence-case: PASS, the wrong patch does not pass, and is proved different from the 1.4 RTL"; \
	else \
	  echo "lp-patch-equivalence-case: FAIL, the wrong patch passed or was not proved different"; \
	  exit 1; \
	fi

lp-bench-case: $(LP_WRONG_DESIGN)
	@signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) -D design=$(LP_WRONG_DESIGN) --only lock,design,bench \
	  --out $(LP_WRONG_DIR)/bench > $(LP_WRONG_DIR)/bench.log 2>&1; \
	status=$$?; \
	failed="$$(python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; print(" ".join(name for name, check in checks.items() if check["status"] != "pass"))' \
	  $(LP_WRONG_DIR)/bench/report.json 2>/dev/null)"; \
	if [ $$status -ne 0 ] && [ "$$failed" = bench ]; then \
	  echo "lp-bench-case: PASS, the bench fails on the wrong patch"; \
	  grep -h 'FAIL' $(LP_WRONG_DIR)/bench.log | head -12; \
	else \
	  echo "lp-bench-case: FAIL, sign-off exit $$status with failed checks '$$failed', see $(LP_WRONG_DIR)/bench.log"; \
	  exit 1; \
	fi
