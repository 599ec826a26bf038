# RELEASE 1.4: A CHANGE MADE IN METAL ALONE, IN BOTH GRADES
# Lock events are recorded only while the PLL is enabled, and the ID reads
# 0x414C4503. The change is kept as patches applied after the 1.1 patches to a
# copy of the released RTL and testbench, and it is made on the routed spare
# layout of each grade by rewiring spare cells, with every cell, fill cell,
# tap and place kept.
METAL_DIR := build/m14
METAL_SRC := $(METAL_DIR)/src
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_DESIGN_950 := $(METAL_DIR)/design_950.json
METAL_PATCHES := $(ECO_PATCHES) eco/rtl_1_4.patch eco/tb_1_4.patch
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

.PHONY: metal-src

metal-src: $(METAL_DESIGN) $(METAL_DESIGN_950)

$(METAL_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard $(METAL_PATCHES)) eco/design_copy.py
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb design.json $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(METAL_SRC)/design.json $(METAL_SRC) $@

# The 950 MHz level describes the same copy with the grade's clock.
$(METAL_DESIGN_950): $(METAL_DESIGN) g950/design_grade.py
	python3 g950/design_grade.py $(METAL_DESIGN) $@ $(G950_PERIOD_NS) $(G950_FLOW_CONFIG) $(G950_SDC)

# SYNTHESIS OF THE 1.4 RTL
# The reference netlist of each metal level, synthesized with its grade's
# constraints, as each grade's netlist was. Neither is placed: the change is
# made on the routed spare layouts instead.
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/ale_top.v
METAL_SYNTH_DIR_950 := $(METAL_DIR)/synth_950
METAL_SYNTH_NETLIST_950 := $(METAL_SYNTH_DIR_950)/ale_top.v
METAL_REFERENCE_850 := $(METAL_SYNTH_NETLIST)
METAL_REFERENCE_950 := $(METAL_SYNTH_NETLIST_950)

.PHONY: metal-synth

metal-synth: $(METAL_SYNTH_NETLIST) $(METAL_SYNTH_NETLIST_950)

$(METAL_SYNTH_NETLIST): $(METAL_DESIGN) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(METAL_SYNTH_DIR)
	@echo "metal-synth: 1.4 RTL into $@, log in $(METAL_SYNTH_DIR)/synth.log"
	@$(call synth_run,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES)) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error)|^(cells|registers|area) ' $(METAL_SYNTH_DIR)/synth.log

$(METAL_SYNTH_NETLIST_950): SYNTH_SDC := $(G950_SDC)
$(METAL_SYNTH_NETLIST_950): $(METAL_DESIGN) $(G950_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(METAL_SYNTH_DIR_950)
	@echo "metal-synth: 1.4 RTL at 950 MHz into $@, log in $(METAL_SYNTH_DIR_950)/synth.log"
	@$(call synth_run,$(METAL_SYNTH_DIR_950),$(METAL_RTL_FILES)) > $(METAL_SYNTH_DIR_950)/synth.log 2>&1 || \
	  { tail -30 $(METAL_SYNTH_DIR_950)/synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error)|^(cells|registers|area) ' $(METAL_SYNTH_DIR_950)/synth.log

# SIGN-OFF CONFIGURATIONS
METAL_SIGNOFF_CONFIG_850 := signoff/ale_top_metal.toml
METAL_SIGNOFF_CONFIG_950 := signoff/ale_top_950_metal.toml

# BENCH OF THE 1.4 COPY
# The 1.4 bench through the lock, design and bench checks, as CI runs it, and
# with coverage and mutants for the release.
.PHONY: metal-bench metal-bench-full

metal-bench: $(METAL_DESIGN)
	signoff run $(METAL_SIGNOFF_CONFIG_850) --only lock,design,bench --out build/signoff/metal_bench

metal-bench-full: $(METAL_DESIGN)
	signoff run $(METAL_SIGNOFF_CONFIG_850) --only $(BENCH_CHECKS) --out build/signoff/metal_bench_full

# THE CHANGE ON THE ROUTED SPARE LAYOUTS
# One script for both grades: the cones of the three changed register bits are
# found in the grade's own netlist and every rewrite by a wire or one spare
# gate that makes them equal to the 1.4 synthesis is listed
# (flow/metal_eco.py); a session on the spare layout picks one for each bit by
# slack, makes it, and deletes the start wiring of every changed net
# (flow/metal_eco.tcl); a scratch session routes only the changed and new nets
# with every other net held (flow/metal_route.tcl); and their wiring is spliced
# into the edited DEF.
METAL_TARGETS := u_regs.irq_status[1] u_regs.irq_status[4] u_apb.apb_prdata[0]
METAL_LIBS = $(foreach vt,LVT RVT SLVT,$(call asap7_lib,$(vt),SS))
# Clusters tried for each rewrite that needs a spare, nearest first.
METAL_CLUSTERS_TRIED := 3
METAL_SDC_850 := $(SYNTH_SDC)
METAL_SDC_950 := $(G950_SDC)

metal_work = $(abspath build/metal/$(1)/pnr)
metal_results = $(call metal_work,$(1))/results/asap7/ale_top/base
metal_layout = build/metal/$(1)/layout
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SPARE_CONFIG_$(1))) WORK_HOME=$(call metal_work,$(1)) NUM_CORES=$(THREADS) \
  $(ORFS_TOOLS) FLOW_CLOSING=1 OUTLINE_MK=$(SPARE_OUTLINE_$(1))

# $(call metal_edit,GRADE,START DATABASE,START NETLIST,SPARE LIST,OUT FOLDER,LOG,REFERENCE,PLANNER OPTIONS)
# lists the rewrites and makes the chosen ones.
define metal_edit
	@mkdir -p $(5)
	python3 flow/metal_eco.py --netlist $(3) --reference $(7) --liberty $(METAL_LIBS) \
	  --target $(METAL_TARGETS) --out $(5)/metal_rewrites.tsv $(8)
	$(call METAL_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=$(6) \
	  METAL_IN=$(abspath $(2)) METAL_SDC=$(abspath $(METAL_SDC_$(1))) METAL_SPARES=$(abspath $(4)) \
	  METAL_REWRITES=$(abspath $(5))/metal_rewrites.tsv METAL_CLUSTERS_TRIED=$(METAL_CLUSTERS_TRIED) \
	  METAL_CHOICE_OUT=$(abspath $(5))/metal_choice.tsv METAL_USED_OUT=$(abspath $(5))/metal_spares.tsv \
	  METAL_NETS_OUT=$(abspath $(5))/metal_nets.tsv METAL_ROUTE_LIST=$(abspath $(5))/metal_route.txt \
	  METAL_DEF_OUT=$(abspath $(5))/metal_edit.def METAL_NETLIST_OUT=$(abspath $(5))/metal_edit.v
endef

METAL_SCRIPTS := flow/metal_eco.py flow/metal_eco.tcl

# $(call metal_rules,GRADE) gives the stages of one grade.
define metal_rules
$(call metal_results,$(1))/metal_edit.def: $(call spare_layout,$(1))/final.def $(METAL_REFERENCE_$(1)) $(METAL_SCRIPTS)
	$(call metal_edit,$(1),$(call spare_results,$(1))/6_final.odb,$(call spare_layout,$(1))/final.v,$(call spare_layout,$(1))/spare_cells.txt,$(call metal_results,$(1)),metal_eco,$(METAL_REFERENCE_$(1)))

$(call metal_results,$(1))/metal_routed.def: $(call metal_results,$(1))/metal_edit.def flow/metal_route.tcl
	$(call METAL_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=metal_route \
	  METAL_DEF_IN=$$< METAL_DEF_OUT=$$@ METAL_ROUTE_LIST=$(call metal_results,$(1))/metal_route.txt \
	  METAL_DRC_REPORT=$(call metal_results,$(1))/metal_route_drc.rpt \
	  METAL_ANTENNA_REPORT=$(call metal_results,$(1))/metal_route_antenna.rpt

$(call metal_results,$(1))/6_final.def: $(call metal_results,$(1))/metal_routed.def flow/spare_splice.py
	python3 flow/spare_splice.py $(call metal_results,$(1))/metal_edit.def $$< @$(call metal_results,$(1))/metal_route.txt $$@

$(call metal_results,$(1))/6_final.gds: $(call metal_results,$(1))/6_final.def flow/spare_finish.tcl
	$(call METAL_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/spare_finish.tcl) RUN_LOG_NAME_STEM=metal_finish
	$(call METAL_ORFS,$(1)) do-gds

$(call metal_layout,$(1))/final.def: $(call metal_results,$(1))/6_final.gds
	@mkdir -p $(call metal_layout,$(1))
	cmp -s $(call metal_results,$(1))/6_final.def $$@ || cp $(call metal_results,$(1))/6_final.def $$@
	cmp -s $(call metal_results,$(1))/6_final.gds $(call metal_layout,$(1))/final.gds || \
	  cp $(call metal_results,$(1))/6_final.gds $(call metal_layout,$(1))/final.gds
	cmp -s $(call metal_results,$(1))/6_final.v $(call metal_layout,$(1))/final.v || \
	  cp $(call metal_results,$(1))/6_final.v $(call metal_layout,$(1))/final.v
	cp $(call spare_layout,$(1))/scan_chains.txt $(call spare_layout,$(1))/spare_cells.txt $(call metal_layout,$(1))/
	cp $(addprefix $(call metal_results,$(1))/,metal_rewrites.tsv metal_choice.tsv metal_spares.tsv metal_nets.tsv) \
	  $(call metal_layout,$(1))/
endef

$(eval $(call metal_rules,850))
$(eval $(call metal_rules,950))

.PHONY: metal-final metal-850-final metal-950-final

metal-850-final: spare-850-final
	@$(MAKE) --no-print-directory $(call metal_layout,850)/final.def

metal-950-final: spare-950-final
	@$(MAKE) --no-print-directory $(call metal_layout,950)/final.def

metal-final: metal-850-final metal-950-final

# EQUIVALENCE
# In two steps, as for the earlier changes: each grade's 1.4 synthesis against
# the 1.4 RTL, then the grade's metal netlist, scan held off, against that
# synthesis.
METAL_EQUIV_DIR := $(METAL_DIR)/equivalence
METAL_EQUIV_NETLIST_850 ?= $(call metal_layout,850)/final.v
METAL_EQUIV_NETLIST_950 ?= $(call metal_layout,950)/final.v

.PHONY: metal-equivalence-synth metal-equivalence metal-850-equivalence metal-950-equivalence

metal-equivalence-synth: $(METAL_SYNTH_NETLIST) $(METAL_SYNTH_NETLIST_950) $(MACRO_LIBS)
	@$(call equiv_run,$(METAL_EQUIV_DIR)/synth,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR)/stages) $(METAL_SYNTH_NETLIST)
	@$(call equiv_run,$(METAL_EQUIV_DIR)/synth_950,$(METAL_RTL_FILES),$(METAL_SYNTH_DIR_950)/stages) $(METAL_SYNTH_NETLIST_950)

metal-850-equivalence metal-950-equivalence: metal-%-equivalence: $(METAL_REFERENCE_850) $(METAL_REFERENCE_950) $(MACRO_LIBS)
	@$(call equiv_netlist_run,$(METAL_EQUIV_DIR)/$*,$(abspath $(METAL_REFERENCE_$*))) $(METAL_EQUIV_NETLIST_$*)

metal-equivalence: metal-equivalence-synth metal-850-equivalence metal-950-equivalence

# SIGN-OFF OF THE METAL LEVELS
# The whole sign-off of each metal layout, then every own script on it, with
# the 1.4 RTL, the grade's chains, constraints and the parasitics and workload
# power of that run. The spare check takes the change's list of used spares,
# and the mask check compares the layout with the grade's spare layout.
METAL_SIGNOFF_DIR_850 := build/signoff/metal_850
METAL_SIGNOFF_DIR_950 := build/signoff/metal_950
METAL_OWN_DIR_850 := build/own_metal
METAL_OWN_DIR_950 := build/own_metal_950
METAL_EXTRA_850 = OWN_DIR=$(METAL_OWN_DIR_850)
METAL_EXTRA_950 = OWN_DIR=$(METAL_OWN_DIR_950) SYNTH_SDC=$(G950_SDC) SHIFT_SDC=$(G950_SHIFT_SDC) CHECK_LIMITS=$(G950_LIMITS)

.PHONY: metal-signoff metal-850-signoff metal-950-signoff metal-850-own-checks metal-950-own-checks \
  metal-850-own-cases metal-950-own-cases metal-850-early metal-950-early

metal-signoff: metal-850-signoff metal-950-signoff

metal-850-signoff metal-950-signoff: metal-%-signoff: metal-%-final metal-src metal-synth
	@status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG_$*) --out $(METAL_SIGNOFF_DIR_$*) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-$*-own-checks || status=1; \
	exit $$status

metal-850-own-checks metal-950-own-checks: metal-%-own-checks: $(METAL_DESIGN)
	@slow_spef=$$(ls $(METAL_SIGNOFF_DIR_$*)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	$(MAKE) --no-print-directory own-checks $(METAL_EXTRA_$*) CHECK_RTL="$(METAL_RTL_FILES)" \
	  OWN_CHECKS="$(OWN_CHECKS) spare-check mask-check" SCAN_SPARES="spare_*" \
	  CHECK_NETLIST=$(call metal_layout,$*)/final.v CHECK_DEF=$(call metal_layout,$*)/final.def \
	  CHECK_CHAINS=$(call metal_layout,$*)/scan_chains.txt \
	  CHECK_SPEF=$$slow_spef CHECK_POWER=$(METAL_SIGNOFF_DIR_$*)/power/instances.tsv \
	  UTILIZATION_DEF=$(call metal_layout,$*)/final.def UTILIZATION_FROZEN="$(SPARE_FROZEN_$*)" \
	  SPARE_CHECK_DEF=$(call metal_layout,$*)/final.def SPARE_CHECK_NETLIST=$(call metal_layout,$*)/final.v \
	  SPARE_CHECK_COUNTS="$(SPARE_COUNTS_$*)" SPARE_CHECK_USED=$(call metal_layout,$*)/metal_spares.tsv \
	  MASK_GRADE=$* MASK_REPORT=$(METAL_OWN_DIR_$*)/masks.txt

# Every own script on its bad inputs from the metal layout, then the spare
# check and the mask check on their own bad inputs.
metal-850-own-cases metal-950-own-cases: metal-%-own-cases: $(METAL_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory own-cases $(METAL_EXTRA_$*) CHECK_RTL="$(METAL_RTL_FILES)" \
	  CHECK_NETLIST=$(call metal_layout,$*)/final.v CHECK_DEF=$(call metal_layout,$*)/final.def \
	  CHECK_CHAINS=$(call metal_layout,$*)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory spare-check-cases SPARE_CASES_DIR=build/metal/$*/spare_cases \
	  SPARE_CHECK_DEF=$(call metal_layout,$*)/final.def SPARE_CHECK_NETLIST=$(call metal_layout,$*)/final.v \
	  SPARE_CHECK_COUNTS="$(SPARE_COUNTS_$*)" SPARE_CHECK_USED=$(call metal_layout,$*)/metal_spares.tsv || status=1; \
	$(MAKE) --no-print-directory mask-check-cases MASK_GRADE=$* || status=1; \
	exit $$status

# The metal levels' routed start databases are not built in CI, so their early
# checks read the 1.4 synthesized netlist.
metal-850-early metal-950-early: metal-%-early: $(METAL_SYNTH_NETLIST) $(METAL_DESIGN_950)
	signoff run $(METAL_SIGNOFF_CONFIG_$*) --early $(METAL_SYNTH_NETLIST) --out build/signoff/metal_$*_early

# THE CHANGE ON CI'S PLACED SPARE LAYOUTS
# CI cannot build the routed spare layouts, so it runs the same change on the
# spare layout that it places itself, then the spare check with the change's
# list of used spares, and proves the netlist that the change writes equal to
# the 1.4 synthesis of the grade, which metal-equivalence-synth proves equal to
# the 1.4 RTL. CI's 850 MHz placement holds the 1.0 function, as the 1.1
# change is made on the routed 1.0 layout alone, so there the reference is the
# 1.0 RTL with the lock-event part of the 1.4 patch, and the ID bit, which 1.0
# already reads as 1.4 does, is left as it is.
METAL_EVENTS_DIR := $(METAL_DIR)/events_1_0
METAL_EVENTS_SRC := $(METAL_EVENTS_DIR)/src
METAL_EVENTS_RTL_FILES = $(addprefix $(METAL_EVENTS_SRC)/,$(RTL_FILES))
METAL_EVENTS_NETLIST := $(METAL_EVENTS_DIR)/synth/ale_top.v
METAL_PLACED_REFERENCE_850 := $(METAL_EVENTS_NETLIST)
METAL_PLACED_REFERENCE_950 := $(METAL_SYNTH_NETLIST_950)
METAL_PLACED_OPTIONS_850 := --allow-equal

$(METAL_EVENTS_DIR)/design.json: design.json $(RTL_FILES) eco/rtl_1_4.patch eco/design_copy.py
	rm -rf $(METAL_EVENTS_SRC)
	mkdir -p $(METAL_EVENTS_SRC)
	cp -r rtl tb design.json $(METAL_EVENTS_SRC)/
	awk '/^diff / { keep = ($$0 ~ /ale_apb_regs\.sv/) } keep' eco/rtl_1_4.patch | patch -s -d $(METAL_EVENTS_SRC) -p1
	python3 eco/design_copy.py $(METAL_EVENTS_SRC)/design.json $(METAL_EVENTS_SRC) $@

$(METAL_EVENTS_NETLIST): $(METAL_EVENTS_DIR)/design.json $(SYNTH_SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS)
	@mkdir -p $(METAL_EVENTS_DIR)/synth
	@$(call synth_run,$(METAL_EVENTS_DIR)/synth,$(METAL_EVENTS_RTL_FILES)) > $(METAL_EVENTS_DIR)/synth/synth.log 2>&1 || \
	  { tail -30 $(METAL_EVENTS_DIR)/synth/synth.log; exit 1; }

.PHONY: metal-850-placed metal-950-placed metal-events-equivalence-synth

metal-events-equivalence-synth: $(METAL_EVENTS_NETLIST) $(MACRO_LIBS)
	@$(call equiv_run,$(METAL_EVENTS_DIR)/equivalence,$(METAL_EVENTS_RTL_FILES),$(METAL_EVENTS_DIR)/synth/stages) $(METAL_EVENTS_NETLIST)

metal-850-placed metal-950-placed: metal-%-placed: $(METAL_PLACED_REFERENCE_850) $(METAL_PLACED_REFERENCE_950) $(MACRO_LIBS)
	@test -f $(SPARE_DIR_$*)/placed/spare.def || { echo "metal-$*-placed: FAIL, no placed spare layout $(SPARE_DIR_$*)/placed/spare.def"; exit 1; }
	@rm -rf build/metal/$*/placed
	$(call metal_edit,$*,$(SPARE_DIR_$*)/placed/spare.def,$(SPARE_DIR_$*)/placed/spare.v,$(SPARE_DIR_$*)/placed/spare_cells.txt,$(abspath build/metal/$*/placed),metal_eco_placed,$(METAL_PLACED_REFERENCE_$*),$(METAL_PLACED_OPTIONS_$*)) \
	  > build/metal/$*/placed.log 2>&1 || { tail -5 build/metal/$*/placed.log; exit 1; }
	@grep '^metal: \|^metal-eco: .*\(rewrites found\|left as it is\)' build/metal/$*/placed.log
	@$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=build/metal/$*/placed/metal_edit.def \
	  SPARE_CHECK_NETLIST=build/metal/$*/placed/metal_edit.v SPARE_CHECK_PLACED=1 \
	  SPARE_CHECK_USED=build/metal/$*/placed/metal_spares.tsv
	@$(call equiv_netlist_run,build/metal/$*/placed/equivalence,$(abspath $(METAL_PLACED_REFERENCE_$*))) build/metal/$*/placed/metal_edit.v

# PATHS OF THE CHANGE
# The worst setup path at SS and the worst hold path at FF through every
# changed net and cut pin, in both modes, on the spare layout before and the
# metal layout after, each with the parasitics of its own sign-off run and one
# corner a session. The table goes into the run record.
METAL_MODE_SDC_850_func := $(SYNTH_SDC)
METAL_MODE_SDC_850_shift := $(SHIFT_SDC)
METAL_MODE_SDC_950_func := $(G950_SDC)
METAL_MODE_SDC_950_shift := $(G950_SHIFT_SDC)
METAL_BEFORE_850 := $(call spare_layout,850)/final.def $(SPARE_SIGNOFF_DIR_850)
METAL_BEFORE_950 := $(call spare_layout,950)/final.def $(SPARE_SIGNOFF_DIR_950)
METAL_AFTER_850 := $(call metal_layout,850)/final.def $(METAL_SIGNOFF_DIR_850)
METAL_AFTER_950 := $(call metal_layout,950)/final.def $(METAL_SIGNOFF_DIR_950)

.PHONY: metal-paths

metal-paths:
	@status=0; \
	for grade in 850 950; do \
	  mkdir -p build/metal/$$grade/paths; \
	  for run in before after; do \
	    case $$grade$$run in \
	      850before) set -- $(METAL_BEFORE_850);; 850after) set -- $(METAL_AFTER_850);; \
	      950before) set -- $(METAL_BEFORE_950);; 950after) set -- $(METAL_AFTER_950);; \
	    esac; \
	    def=$$1; dir=$$2; \
	    for mode in func shift; do \
	      case $$grade$$mode in \
	        850func) sdc=$(METAL_MODE_SDC_850_func);; 850shift) sdc=$(METAL_MODE_SDC_850_shift);; \
	        950func) sdc=$(METAL_MODE_SDC_950_func);; 950shift) sdc=$(METAL_MODE_SDC_950_shift);; \
	      esac; \
	      for corner in SS FF; do \
	        if [ $$corner = SS ]; then delay=max; libs="$(call view_libs,SS)"; else delay=min; libs="$(call view_libs,FF)"; fi; \
	        test -f $$dir/parasitics/$$corner.spef || { echo "metal-paths: FAIL, no $$dir/parasitics/$$corner.spef"; status=1; continue; }; \
	        LEFS="$(VIEW_LEFS)" LIBS="$$libs" DEF=$$def SDC=$$sdc SPEF=$$dir/parasitics/$$corner.spef \
	          NETS=$(call metal_layout,$$grade)/metal_nets.tsv DELAY=$$delay LABEL="$$run $$mode $$corner" \
	          OUT=build/metal/$$grade/paths/$${run}_$${mode}_$$corner.tsv \
	          $(PNR_RUN) flow/metal_paths.tcl > build/metal/$$grade/paths/$${run}_$${mode}_$$corner.log 2>&1 & \
	      done; \
	    done; \
	  done; \
	  wait; \
	  python3 flow/metal_paths.py build/metal/$$grade/paths $$grade || status=1; \
	done; \
	exit $$status
