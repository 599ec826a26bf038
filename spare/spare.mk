# RELEASE 1.3: SPARE CELLS IN BOTH GRADES
# Spare clusters added to the routed product layout of each grade: the 1.1 ECO
# layout at 850 MHz and the 1.2 layout at 950 MHz. One script places them
# (flow/spare_cells.tcl), a scratch session routes only their tie nets with
# every released net held as fixed wiring (flow/spare_route.tcl), and the tie
# nets' wiring is spliced into the patched DEF (flow/spare_splice.py). A grade
# differs only in its start database, flow configuration and folder.
include flow/spares.mk

SPARE_TIE_NETS := spare_*_tie

# $(call spare_vars,GRADE) names each folder and file of a grade.
SPARE_DIR_850 := build/spare/850
SPARE_DIR_950 := build/spare/950
SPARE_START_850 := $(ECO_RESULTS)/6_final.odb
SPARE_START_950 := $(G950_DIR)/pnr/results/asap7/ale_top/base/6_final.odb
SPARE_START_DEF_850 := $(ECO_FINAL_DEF)
SPARE_START_DEF_950 := $(G950_FINAL_DEF)
SPARE_CHAINS_850 := $(ECO_CHAINS)
SPARE_CHAINS_950 := $(G950_PNR_OUT)/scan_chains.txt
SPARE_CONFIG_850 := flow/config.mk
SPARE_CONFIG_950 := $(G950_FLOW_CONFIG)
SPARE_OUTLINE_850 = $(OUTLINE_MK)
SPARE_OUTLINE_950 := $(abspath $(G950_OUTLINE))

spare_work = $(abspath $(SPARE_DIR_$(1))/pnr)
spare_results = $(call spare_work,$(1))/results/asap7/ale_top/base
spare_layout = $(SPARE_DIR_$(1))/layout
SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SPARE_CONFIG_$(1))) WORK_HOME=$(call spare_work,$(1)) NUM_CORES=$(THREADS) \
  $(ORFS_TOOLS) FLOW_CLOSING=1 OUTLINE_MK=$(SPARE_OUTLINE_$(1))

SPARE_SCRIPTS := flow/spare_cells.tcl flow/spares.mk

# $(call spare_rules,GRADE) gives the stages of one grade.
define spare_rules
# Spares placed and tied, unrouted.
$(call spare_results,$(1))/spare_placed.def: $(SPARE_START_$(1)) $(SPARE_SCRIPTS)
	@mkdir -p $(call spare_results,$(1))
	$(call SPARE_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=spare_cells \
	  SPARE_IN=$(abspath $(SPARE_START_$(1))) SPARE_OUT=$$@ SPARE_REPORT=$(call spare_results,$(1))/spare_cells.txt SPARE_ROUTED=1

# Only the tie nets routed, in a scratch session.
$(call spare_results,$(1))/spare_routed.def: $(call spare_results,$(1))/spare_placed.def flow/spare_route.tcl
	$(call SPARE_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/spare_route.tcl) RUN_LOG_NAME_STEM=spare_route \
	  SPARE_DEF_IN=$$< SPARE_DEF_OUT=$$@ SPARE_TIE_NETS='$(SPARE_TIE_NETS)' \
	  SPARE_DRC_REPORT=$(call spare_results,$(1))/spare_route_drc.rpt

# The tie nets' wiring spliced into the patched DEF, then the database,
# netlist and GDS of that layout.
$(call spare_results,$(1))/6_final.def: $(call spare_results,$(1))/spare_routed.def flow/spare_splice.py
	python3 flow/spare_splice.py $(call spare_results,$(1))/spare_placed.def $$< '$(SPARE_TIE_NETS)' $$@

$(call spare_results,$(1))/6_final.gds: $(call spare_results,$(1))/6_final.def flow/spare_finish.tcl
	$(call SPARE_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/spare_finish.tcl) RUN_LOG_NAME_STEM=spare_finish
	$(call SPARE_ORFS,$(1)) do-gds

$(call spare_layout,$(1))/final.def: $(call spare_results,$(1))/6_final.gds
	@mkdir -p $(call spare_layout,$(1))
	cmp -s $(call spare_results,$(1))/6_final.def $$@ || cp $(call spare_results,$(1))/6_final.def $$@
	cmp -s $(call spare_results,$(1))/6_final.gds $(call spare_layout,$(1))/final.gds || \
	  cp $(call spare_results,$(1))/6_final.gds $(call spare_layout,$(1))/final.gds
	cmp -s $(call spare_results,$(1))/6_final.v $(call spare_layout,$(1))/final.v || \
	  cp $(call spare_results,$(1))/6_final.v $(call spare_layout,$(1))/final.v
	cmp -s $(SPARE_CHAINS_$(1)) $(call spare_layout,$(1))/scan_chains.txt || \
	  cp $(SPARE_CHAINS_$(1)) $(call spare_layout,$(1))/scan_chains.txt
	cp $(call spare_results,$(1))/spare_cells.txt $(call spare_layout,$(1))/spare_cells.txt
endef

$(eval $(call spare_rules,850))
$(eval $(call spare_rules,950))

.PHONY: spare-final spare-850-final spare-950-final

# The start databases are the released layouts, which make builds first.
spare-850-final: eco-final
	@$(MAKE) --no-print-directory $(call spare_layout,850)/final.def

spare-950-final: g950-final
	@$(MAKE) --no-print-directory $(call spare_layout,950)/final.def

spare-final: spare-850-final spare-950-final

# SPARES ON CI'S PLACED DATABASES
# CI cannot build the routed start databases, so it runs the same script on
# the database of its own detailed placement of each grade, and the spare
# check on the result, without the cluster counts of the product layouts.
SPARE_CI_START_850 := $(PNR_RESULTS)/3_5_place_dp.odb
SPARE_CI_START_950 := $(G950_DIR)/pnr/results/asap7/ale_top/base/3_5_place_dp.odb

.PHONY: spare-850-placed spare-950-placed

spare-850-placed spare-950-placed: spare-%-placed:
	@test -f $(SPARE_CI_START_$*) || { echo "spare-$*-placed: FAIL, no placed database $(SPARE_CI_START_$*)"; exit 1; }
	@mkdir -p $(SPARE_DIR_$*)/placed
	@$(call SPARE_ORFS,$*) run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=spare_cells_placed \
	  SPARE_IN=$(abspath $(SPARE_CI_START_$*)) SPARE_OUT=$(abspath $(SPARE_DIR_$*)/placed/spare.def) \
	  SPARE_NETLIST_OUT=$(abspath $(SPARE_DIR_$*)/placed/spare.v) \
	  SPARE_REPORT=$(abspath $(SPARE_DIR_$*)/placed/spare_cells.txt) SPARE_ROUTED=0 \
	  > $(SPARE_DIR_$*)/placed/spare_cells.log 2>&1 || { tail -5 $(SPARE_DIR_$*)/placed/spare_cells.log; exit 1; }
	@grep '^spare: [0-9]* cells\|^spare: farthest' $(SPARE_DIR_$*)/placed/spare_cells.log
	@$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARE_DIR_$*)/placed/spare.def \
	  SPARE_CHECK_NETLIST=$(SPARE_DIR_$*)/placed/spare.v SPARE_CHECK_PLACED=1

# SPARE CHECK
# The spare clusters of a layout against the rules of flow/spares.mk.
SPARE_CHECK_DEF ?= $(call spare_layout,850)/final.def
SPARE_CHECK_NETLIST ?= $(call spare_layout,850)/final.v
# Clusters that each product layout holds, full and channel; the goals of
# each level's sign-off configuration count the same cells.
SPARE_COUNTS_850 := 46 10
SPARE_COUNTS_950 := 45 10
SPARE_CHECK_COUNTS ?=
SPARE_CHECK_PLACED ?=
# A fix's list of used spares, which the check holds the layout to.
SPARE_CHECK_USED ?=

.PHONY: spare-check spare-check-cases

spare-check:
	@python3 checks/spare_cells.py --def $(SPARE_CHECK_DEF) --netlist $(SPARE_CHECK_NETLIST) \
	  --lef-dir $(ASAP7_LEF_DIR) --settings flow/spares.mk --flow-config flow/config.mk \
	  $(if $(strip $(SPARE_CHECK_COUNTS)),--counts $(SPARE_CHECK_COUNTS)) $(if $(SPARE_CHECK_PLACED),--placed) \
	  $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED))

# The spare check on bad inputs written from the layout: each must fail with
# its own fault.
SPARE_CASES_DIR ?= build/spare/cases

spare-check-cases:
	@python3 tests/cases/spare_cases.py $(SPARE_CHECK_DEF) $(SPARE_CHECK_NETLIST) $(SPARE_CASES_DIR) $(SPARE_CHECK_USED)
	@failed_as_expected=0; passed_wrongly=""; \
	for entry in "removed_full:cluster f01 is missing" "removed_channel:holds no cluster" \
	  "untied_input:is not tied" "rvt_flop:is not LVT" "clocked_flop:is clocked by clk" \
	  "used_tied_input:not on .* as listed"; do \
	  case=$${entry%%:*}; expect=$${entry#*:}; \
	  used=$$(test -f $(SPARE_CASES_DIR)/$$case/used.tsv && echo $(SPARE_CASES_DIR)/$$case/used.tsv); \
	  echo "=== spare-check on $$case"; \
	  output="$$($(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARE_CASES_DIR)/$$case/final.def \
	    SPARE_CHECK_NETLIST=$(SPARE_CASES_DIR)/$$case/final.v SPARE_CHECK_COUNTS="$(SPARE_CHECK_COUNTS)" \
	    SPARE_CHECK_USED=$$used 2>&1)"; \
	  status=$$?; echo "$$output" | grep -v '^make' | head -2; \
	  if [ $$status -ne 0 ] && echo "$$output" | grep -q -- "$$expect"; then \
	    failed_as_expected=$$((failed_as_expected + 1)); \
	  else \
	    passed_wrongly="$$passed_wrongly $$case"; \
	  fi; \
	done; \
	echo "spare-check-cases: $$failed_as_expected of 6 cases failed on their bad input$${passed_wrongly:+; not as expected:}$$passed_wrongly"; \
	test -z "$$passed_wrongly"

# SIGN-OFF OF THE SPARE LEVELS
# The whole sign-off of each spare layout, then every own script on it, the
# spare check included, with the grade's RTL, chains, constraints and the
# parasitics and workload power of that run.
SPARE_SIGNOFF_CONFIG_850 := signoff/ale_top_spare.toml
SPARE_SIGNOFF_CONFIG_950 := signoff/ale_top_950_spare.toml
SPARE_SIGNOFF_DIR_850 := build/signoff/spare
SPARE_SIGNOFF_DIR_950 := build/signoff/spare_950
SPARE_OWN_DIR_850 := build/own_spare
SPARE_OWN_DIR_950 := build/own_spare_950
SPARE_EXTRA_850 = OWN_DIR=$(SPARE_OWN_DIR_850)
SPARE_EXTRA_950 = OWN_DIR=$(SPARE_OWN_DIR_950) SYNTH_SDC=$(G950_SDC) SHIFT_SDC=$(G950_SHIFT_SDC) CHECK_LIMITS=$(G950_LIMITS)
SPARE_FROZEN_850 = $(FROZEN_DIE)
SPARE_FROZEN_950 = $(G950_FROZEN_DIE)

.PHONY: spare-signoff spare-850-signoff spare-950-signoff spare-850-own-checks spare-950-own-checks \
  spare-850-own-cases spare-950-own-cases spare-850-early spare-950-early

spare-signoff: spare-850-signoff spare-950-signoff

spare-850-signoff spare-950-signoff: spare-%-signoff: spare-%-final $(ECO_DESIGN) $(G950_DESIGN) eco-synth g950-synth
	@status=0; \
	signoff run $(SPARE_SIGNOFF_CONFIG_$*) --out $(SPARE_SIGNOFF_DIR_$*) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spare-$*-own-checks || status=1; \
	exit $$status

spare-850-own-checks spare-950-own-checks: spare-%-own-checks: $(ECO_DESIGN)
	@slow_spef=$$(ls $(SPARE_SIGNOFF_DIR_$*)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	$(MAKE) --no-print-directory own-checks $(SPARE_EXTRA_$*) CHECK_RTL="$(ECO_RTL_FILES)" \
	  OWN_CHECKS="$(OWN_CHECKS) spare-check" SCAN_SPARES="spare_*" \
	  CHECK_NETLIST=$(call spare_layout,$*)/final.v CHECK_DEF=$(call spare_layout,$*)/final.def \
	  CHECK_CHAINS=$(call spare_layout,$*)/scan_chains.txt \
	  CHECK_SPEF=$$slow_spef CHECK_POWER=$(SPARE_SIGNOFF_DIR_$*)/power/instances.tsv \
	  UTILIZATION_DEF=$(call spare_layout,$*)/final.def UTILIZATION_FROZEN="$(SPARE_FROZEN_$*)" \
	  SPARE_CHECK_DEF=$(call spare_layout,$*)/final.def SPARE_CHECK_NETLIST=$(call spare_layout,$*)/final.v \
	  SPARE_CHECK_COUNTS="$(SPARE_COUNTS_$*)"

# Every own script on its bad inputs from the spare layout, then the spare
# check on its own bad inputs.
spare-850-own-cases spare-950-own-cases: spare-%-own-cases: $(ECO_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory own-cases $(SPARE_EXTRA_$*) CHECK_RTL="$(ECO_RTL_FILES)" \
	  CHECK_NETLIST=$(call spare_layout,$*)/final.v CHECK_DEF=$(call spare_layout,$*)/final.def \
	  CHECK_CHAINS=$(call spare_layout,$*)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory spare-check-cases SPARE_CASES_DIR=$(SPARE_DIR_$*)/cases \
	  SPARE_CHECK_DEF=$(call spare_layout,$*)/final.def SPARE_CHECK_NETLIST=$(call spare_layout,$*)/final.v \
	  SPARE_CHECK_COUNTS="$(SPARE_COUNTS_$*)" || status=1; \
	exit $$status

# The spare levels' routed start databases are not built in CI, so their
# early checks read the synthesized netlist of the grade, which holds no spares.
spare-850-early: $(ECO_SYNTH_NETLIST)
	signoff run $(SPARE_SIGNOFF_CONFIG_850) --early $(ECO_SYNTH_NETLIST) --out build/signoff/spare_early

spare-950-early: $(G950_DESIGN)
	@$(G950_MAKE) synth
	signoff run $(SPARE_SIGNOFF_CONFIG_950) --early $(G950_SYNTH_NETLIST) --out build/signoff/spare_950_early

# EQUIVALENCE OF THE SPARE LAYOUTS
# In two steps, as for the 1.1 ECO: the grade's synthesized netlist against
# the patched RTL, then the spare layout's netlist, scan held off, against that
# netlist. The spares drive nothing, so the proof must find them unobservable.
.PHONY: spare-850-equivalence spare-950-equivalence spare-equivalence

spare-equivalence: spare-850-equivalence spare-950-equivalence

spare-850-equivalence: eco-equivalence-synth
	@$(call equiv_netlist_run,$(SPARE_DIR_850)/equivalence,$(abspath $(ECO_SYNTH_NETLIST))) $(call spare_layout,850)/final.v

spare-950-equivalence: $(ECO_DESIGN)
	@$(G950_MAKE) equivalence-synth
	@$(call equiv_netlist_run,$(SPARE_DIR_950)/equivalence,$(abspath $(G950_SYNTH_NETLIST))) $(call spare_layout,950)/final.v

# PICTURES
# The clusters of each spare layout over its macros and logic density, for the
# documents (doc/spare_map_850.png and doc/spare_map_950.png, written here).
.PHONY: spare-maps

spare-maps:
	@for grade in 850 950; do \
	  python3 flow/spare_map.py build/spare/$$grade/layout/final.def $(ASAP7_LEF_DIR) build/spare/$$grade/spare_map.svg || exit 1; \
	  convert -font DejaVu-Sans build/spare/$$grade/spare_map.svg -colors 32 png8:doc/spare_map_$$grade.png || exit 1; \
	done
