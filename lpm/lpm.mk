# RELEASE 1.8: EACH LMS WINDOW COUNTED AND SHIFTED WITH ONE LMS_CFG
# A write of LMS_CFG discards the LMS window that is settling or being
# counted. The change is kept as patches after the power patch on a copy of
# the released RTL and testbench, and it is made in metal alone on the routed
# layout of each product, the low-power revisions ale_top_lp and
# ale_top_950_lp, by rewiring spare cells with every cell, fill cell, tap and
# place kept (levels ale_top_lp_metal and ale_top_950_lp_metal).
LPM_DIR := build/lpm
LPM_SRC := $(LPM_DIR)/src
LPM_DESIGN := $(LPM_DIR)/design.json
LPM_DESIGN_950 := $(LPM_DIR)/design_950.json
LPM_PATCHES := $(LP_PATCHES) eco/rtl_1_8.patch eco/tb_1_8.patch
LPM_RTL_FILES = $(addprefix $(LPM_SRC)/,$(RTL_FILES))
LPM_GRADES := 850 950

.PHONY: lpm-src

lpm-src: $(LPM_DESIGN) $(LPM_DESIGN_950)

$(LPM_DESIGN): design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard $(LPM_PATCHES)) eco/design_copy.py
	rm -rf $(LPM_SRC)
	mkdir -p $(LPM_SRC)
	cp -r rtl tb design.json $(LPM_SRC)/
	for patch in $(LPM_PATCHES); do patch -s -d $(LPM_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(LPM_SRC)/design.json $(LPM_SRC) $@

# The 950 MHz level describes the same copy with the grade's clock and bench
# period, as the 950 MHz revision's design file does.
$(LPM_DESIGN_950): $(LPM_DESIGN) g950/design_grade.py
	python3 g950/design_grade.py $(LPM_DESIGN) $@ $(G950_PERIOD_NS) $(lp_flow_config_950) $(G950_SDC)

# SIGN-OFF CONFIGURATIONS
lpm_level_850 := ale_top_lp_metal
lpm_level_950 := ale_top_950_lp_metal
lpm_config_850 := signoff/ale_top_lp_metal.toml
lpm_config_950 := signoff/ale_top_950_lp_metal.toml

# BENCH OF THE 1.8 COPY
# The bench with coverage and mutants on the 850 MHz copy, and the bench
# alone at the 950 MHz period, as CI runs them.
.PHONY: lpm-bench lpm-bench-full lpm-950-bench

lpm-bench: $(LPM_DESIGN)
	signoff run $(lpm_config_850) -j $(THREADS) --only lock,design,bench --out build/signoff/lpm_bench

lpm-bench-full: $(LPM_DESIGN)
	signoff run $(lpm_config_850) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/lpm_bench_full

lpm-950-bench: $(LPM_DESIGN_950)
	signoff run $(lpm_config_950) -j $(THREADS) --only lock,design,bench --out build/signoff/lpm_950_bench

# SYNTHESIS OF THE 1.8 RTL
# The reference netlist of each level, synthesized with its grade's
# constraints. Neither is placed: the change is made on the routed products.
lpm_synth_dir = $(LPM_DIR)/synth_$(1)
lpm_reference = $(call lpm_synth_dir,$(1))/ale_top.v
lpm_sdc_850 := $(SYNTH_SDC)
lpm_sdc_950 := $(G950_SDC)

.PHONY: lpm-synth

lpm-synth: $(call lpm_reference,850) $(call lpm_reference,950)

$(call lpm_reference,850): SYNTH_SDC := $(lpm_sdc_850)
$(call lpm_reference,950): SYNTH_SDC := $(lpm_sdc_950)
$(LPM_DIR)/synth_%/ale_top.v: $(LPM_DESIGN) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(SYNTH_SDC) $(G950_SDC)
	@mkdir -p $(dir $@)
	@echo "lpm-synth: 1.8 RTL at the $* MHz grade into $@, log in $(dir $@)synth.log"
	@$(call synth_run,$(patsubst %/,%,$(dir $@)),$(LPM_RTL_FILES)) > $(dir $@)synth.log 2>&1 || \
	  { tail -30 $(dir $@)synth.log; exit 1; }
	@grep -E '^(Note|Warning|Error)|^(cells|registers|area) ' $(dir $@)synth.log

# THE CHANGE ON THE ROUTED PRODUCTS
# The next state of the LMS state register is cleared by the LMS_CFG write
# enable in the states that the write discards. flow/metal_lms.py finds the
# enable and the state bits in the grade's own netlist and checks the rewrite
# against the 1.8 synthesis; a session on the routed revision puts each gate
# of the plan on the nearest free spare of its kind (flow/metal_gates.tcl);
# routing, splice and finish are the release 1.4 steps.
lpm_start_dir = $(lp_dir_$(1))/rev/pnr/ale_top
lpm_start_odb = $(lp_dir_$(1))/rev/pnr/results/asap7/ale_top/base/6_final.odb
lpm_work = $(abspath $(LPM_DIR)/$(1)/pnr)
lpm_results = $(call lpm_work,$(1))/results/asap7/ale_top/base
lpm_layout = $(LPM_DIR)/$(1)/layout
LPM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(lp_flow_config_$(1))) WORK_HOME=$(call lpm_work,$(1)) NUM_CORES=$(THREADS) \
  $(ORFS_TOOLS) FLOW_CLOSING=1 OUTLINE_MK=$(abspath $(call lpm_start_dir,$(1))/outline.mk) \
  PNR_OUT_DIR=$(abspath $(call lpm_start_dir,$(1))) SYNTH_NETLIST_FILES=$(abspath $(lp_dir_$(1))/rev/synth/ale_top.v)
LPM_SCRIPTS := flow/metal_lms.py flow/metal_eco.py flow/metal_gates.tcl

# $(call lpm_rules,GRADE) gives the stages of one grade.
define lpm_rules
$(call lpm_results,$(1))/metal_plan.tsv: $(call lpm_start_dir,$(1))/final.def $(call lpm_reference,$(1)) $(LPM_SCRIPTS)
	@mkdir -p $$(dir $$@)
	python3 flow/metal_lms.py --netlist $(call lpm_start_dir,$(1))/final.v --reference $(call lpm_reference,$(1)) \
	  --liberty $(METAL_LIBS) --out $$@

$(call lpm_results,$(1))/metal_edit.def: $(call lpm_results,$(1))/metal_plan.tsv
	$(call LPM_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/metal_gates.tcl) RUN_LOG_NAME_STEM=metal_gates \
	  METAL_IN=$(abspath $(call lpm_start_odb,$(1))) METAL_SDC=$(abspath $(lp_sdc_$(1))) \
	  METAL_SPARES=$(abspath $(call lpm_start_dir,$(1)))/spare_cells.txt METAL_PLAN=$$< \
	  METAL_USED_OUT=$(call lpm_results,$(1))/metal_spares.tsv METAL_NETS_OUT=$(call lpm_results,$(1))/metal_nets.tsv \
	  METAL_ROUTE_LIST=$(call lpm_results,$(1))/metal_route.txt METAL_DEF_OUT=$$@ \
	  METAL_NETLIST_OUT=$(call lpm_results,$(1))/metal_edit.v

$(call lpm_results,$(1))/metal_routed.def: $(call lpm_results,$(1))/metal_edit.def flow/metal_route.tcl
	$(call LPM_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=metal_route \
	  METAL_DEF_IN=$$< METAL_DEF_OUT=$$@ METAL_ROUTE_LIST=$(call lpm_results,$(1))/metal_route.txt \
	  METAL_DRC_REPORT=$(call lpm_results,$(1))/metal_route_drc.rpt \
	  METAL_ANTENNA_REPORT=$(call lpm_results,$(1))/metal_route_antenna.rpt

$(call lpm_results,$(1))/6_final.def: $(call lpm_results,$(1))/metal_routed.def flow/spare_splice.py
	python3 flow/spare_splice.py $(call lpm_results,$(1))/metal_edit.def $$< @$(call lpm_results,$(1))/metal_route.txt $$@

$(call lpm_results,$(1))/6_final.gds: $(call lpm_results,$(1))/6_final.def flow/spare_finish.tcl
	$(call LPM_ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/spare_finish.tcl) RUN_LOG_NAME_STEM=metal_finish
	$(call LPM_ORFS,$(1)) do-gds

$(call lpm_layout,$(1))/final.def: $(call lpm_results,$(1))/6_final.gds
	@mkdir -p $(call lpm_layout,$(1))
	cmp -s $(call lpm_results,$(1))/6_final.def $$@ || cp $(call lpm_results,$(1))/6_final.def $$@
	cmp -s $(call lpm_results,$(1))/6_final.gds $(call lpm_layout,$(1))/final.gds || \
	  cp $(call lpm_results,$(1))/6_final.gds $(call lpm_layout,$(1))/final.gds
	cmp -s $(call lpm_results,$(1))/6_final.v $(call lpm_layout,$(1))/final.v || \
	  cp $(call lpm_results,$(1))/6_final.v $(call lpm_layout,$(1))/final.v
	cp $(call lpm_start_dir,$(1))/scan_chains.txt $(call lpm_start_dir,$(1))/spare_cells.txt $(call lpm_layout,$(1))/
	cp $(addprefix $(call lpm_results,$(1))/,metal_plan.tsv metal_spares.tsv metal_nets.tsv) $(call lpm_layout,$(1))/
endef

$(foreach grade,$(LPM_GRADES),$(eval $(call lpm_rules,$(grade))))

.PHONY: lpm-final lpm-850-final lpm-950-final

lpm-850-final: lp-rev-final lpm-src
	@$(MAKE) --no-print-directory $(call lpm_layout,850)/final.def

lpm-950-final: lp950-rev-final lpm-src
	@$(MAKE) --no-print-directory $(call lpm_layout,950)/final.def

lpm-final: lpm-850-final lpm-950-final
# EQUIVALENCE
# Each grade's 1.8 synthesis against the 1.8 RTL, then the grade's changed
# netlist, scan held off, against that synthesis.
LPM_EQUIV_DIR := $(LPM_DIR)/equivalence

.PHONY: lpm-equivalence-synth lpm-equivalence lpm-850-equivalence lpm-950-equivalence

lpm-equivalence-synth: $(call lpm_reference,850) $(call lpm_reference,950) $(MACRO_LIBS)
	@status=0; \
	$(call equiv_run,$(LPM_EQUIV_DIR)/synth_850,$(LPM_RTL_FILES),$(call lpm_synth_dir,850)/stages) $(call lpm_reference,850) || status=1; \
	$(call equiv_run,$(LPM_EQUIV_DIR)/synth_950,$(LPM_RTL_FILES),$(call lpm_synth_dir,950)/stages) $(call lpm_reference,950) || status=1; \
	exit $$status

lpm-850-equivalence lpm-950-equivalence: lpm-%-equivalence: $(call lpm_reference,850) $(call lpm_reference,950) $(MACRO_LIBS)
	@$(call equiv_netlist_run,$(LPM_EQUIV_DIR)/$*,$(abspath $(call lpm_reference,$*))) $(call lpm_layout,$*)/final.v

lpm-equivalence: lpm-equivalence-synth lpm-850-equivalence lpm-950-equivalence

# The unchanged product against the 1.8 synthesis must not pass. An
# undecided verdict counts as not passed here; it is no proof of a difference.
.PHONY: lpm-equivalence-case

lpm-equivalence-case: $(call lpm_reference,850) $(call lpm_reference,950) $(MACRO_LIBS)
	@status=0; \
	for grade in $(LPM_GRADES); do \
	  case $$grade in 850) start=$(call lpm_start_dir,850)/final.v;; 950) start=$(call lpm_start_dir,950)/final.v;; esac; \
	  $(call equiv_netlist_run,$(LPM_EQUIV_DIR)/case_$$grade,$(abspath $(LPM_DIR))/synth_$$grade/ale_top.v) $$start > /dev/null 2>&1; \
	  verdict="$$(cat $(LPM_EQUIV_DIR)/case_$$grade/verdict 2>/dev/null)"; \
	  if [ -n "$$verdict" ] && [ "$$verdict" != equivalent ]; then \
	    echo "lpm-equivalence-case: the unchanged $$grade MHz product does not pass against the 1.8 synthesis (verdict '$$verdict')"; \
	  else \
	    echo "lpm-equivalence-case: FAIL, the unchanged $$grade MHz product gave '$${verdict:-no verdict}'"; status=1; \
	  fi; \
	done; \
	exit $$status

# SIGN-OFF OF THE CHANGED PRODUCTS
# The whole sign-off of each changed layout, then every own script on it, with
# the 1.8 RTL, the grade's chains, constraints and the parasitics and workload
# power of that run. The spare check takes the change's list of used spares,
# and the mask check compares the layout with the routed revision.
lpm_signoff_dir = build/signoff/lpm_$(1)
lpm_own_dir = build/own_lpm_$(1)
lpm_spare_counts_850 := 45 10
lpm_spare_counts_950 := 48 10
lpm_check_vars = OWN_DIR=$(call lpm_own_dir,$(1)) CHECK_RTL="$(LPM_RTL_FILES)" CHECK_LIMITS=$(lp_limits_$(1)) \
  SYNTH_SDC=$(lp_sdc_$(1)) SHIFT_SDC=$(lp_shift_sdc_$(1)) CHECK_NETLIST=$(call lpm_layout,$(1))/final.v \
  CHECK_DEF=$(call lpm_layout,$(1))/final.def CHECK_CHAINS=$(call lpm_layout,$(1))/scan_chains.txt
lpm_mask_vars = MASK_METAL_DEF=$(call lpm_layout,$(1))/final.def MASK_METAL_GDS=$(call lpm_layout,$(1))/final.gds \
  MASK_SPARE_DEF=$(call lpm_start_dir,$(1))/final.def MASK_SPARE_GDS=$(call lpm_start_dir,$(1))/final.gds

.PHONY: lpm-signoff lpm-850-signoff lpm-950-signoff lpm-850-own-checks lpm-950-own-checks \
  lpm-850-own-cases lpm-950-own-cases

lpm-signoff: lpm-850-signoff lpm-950-signoff

lpm-850-signoff lpm-950-signoff: lpm-%-signoff: lpm-%-final lpm-synth
	@status=0; \
	signoff run $(lpm_config_$*) --out $(call lpm_signoff_dir,$*) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lpm-$*-own-checks || status=1; \
	exit $$status

lpm-850-own-checks lpm-950-own-checks: lpm-%-own-checks: $(LPM_DESIGN)
	@slow_spef=$$(ls $(call lpm_signoff_dir,$*)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	test -n "$$slow_spef" -a -s $(call lpm_signoff_dir,$*)/power/instances.tsv || \
	  echo "lpm-$*-own-checks: no sign-off parasitics or power table in $(call lpm_signoff_dir,$*): port-clock times on the placement estimate and ir-peak fails"; \
	$(MAKE) --no-print-directory own-checks $(call lpm_check_vars,$*) OWN_CHECKS="$(OWN_CHECKS) spare-check mask-check" \
	  SCAN_SPARES="spare_*" CHECK_SPEF=$$slow_spef CHECK_POWER=$(call lpm_signoff_dir,$*)/power/instances.tsv \
	  UTILIZATION_DEF=$(call lpm_layout,$*)/final.def UTILIZATION_FROZEN="$(LP_FROZEN_DIE)" \
	  SPARE_CHECK_DEF=$(call lpm_layout,$*)/final.def SPARE_CHECK_NETLIST=$(call lpm_layout,$*)/final.v \
	  SPARE_CHECK_COUNTS="$(lpm_spare_counts_$*)" SPARE_CHECK_USED=$(call lpm_layout,$*)/metal_spares.tsv \
	  $(call lpm_mask_vars,$*) MASK_REPORT=$(call lpm_own_dir,$*)/masks.txt

# Every own script on its bad inputs from the changed layout, then the spare
# check and the mask check on their own bad inputs.
lpm-850-own-cases lpm-950-own-cases: lpm-%-own-cases: $(LPM_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory own-cases $(call lpm_check_vars,$*) || status=1; \
	$(MAKE) --no-print-directory spare-check-cases SPARE_CASES_DIR=$(LPM_DIR)/$*/spare_cases \
	  SPARE_CHECK_DEF=$(call lpm_layout,$*)/final.def SPARE_CHECK_NETLIST=$(call lpm_layout,$*)/final.v \
	  SPARE_CHECK_COUNTS="$(lpm_spare_counts_$*)" SPARE_CHECK_USED=$(call lpm_layout,$*)/metal_spares.tsv || status=1; \
	$(MAKE) --no-print-directory mask-check-cases MASK_SPARE_DEF=$(call lpm_start_dir,$*)/final.def \
	  MASK_SPARE_GDS=$(call lpm_start_dir,$*)/final.gds MASK_CASES_DIR=$(LPM_DIR)/$*/mask_cases || status=1; \
	exit $$status

# THE PLAN IN CI
# CI builds no routed product, so it runs the plan on the placed netlist of
# each revision that it builds itself, whose state and LMS_CFG registers are
# those of the routed product, and the plan must fail against the 1.4
# synthesis, which has no discard. The routed layouts, their sign-off and
# the mask check run only in the release run.
lpm_placed_netlist = $(lp_dir_$(1))/rev/pnr/ale_top/placed.v

.PHONY: lpm-850-plan-placed lpm-950-plan-placed lpm-plan-case

lpm-850-plan-placed lpm-950-plan-placed: lpm-%-plan-placed: $(call lpm_reference,850) $(call lpm_reference,950)
	@test -f $(call lpm_placed_netlist,$*) || { echo "lpm-$*-plan-placed: FAIL, no placed netlist $(call lpm_placed_netlist,$*)"; exit 1; }
	@mkdir -p $(LPM_DIR)/$*/placed
	python3 flow/metal_lms.py --netlist $(call lpm_placed_netlist,$*) --reference $(call lpm_reference,$*) \
	  --liberty $(METAL_LIBS) --out $(LPM_DIR)/$*/placed/metal_plan.tsv

lpm-plan-case: $(METAL_SYNTH_NETLIST) $(call lpm_reference,850)
	@mkdir -p $(LPM_DIR)/plan_case
	@output="$$(python3 flow/metal_lms.py --netlist $(call lpm_reference,850) --reference $(METAL_SYNTH_NETLIST) \
	  --liberty $(METAL_LIBS) --out $(LPM_DIR)/plan_case/metal_plan.tsv 2>&1)"; status=$$?; echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^metal-lms: FAIL, the rewritten u_lms.state\[[01]\] differs'; then \
	  echo "lpm-plan-case: the plan's check failed against the 1.4 synthesis, as it must"; \
	else \
	  echo "lpm-plan-case: FAIL, the plan passed against a reference without the discard"; exit 1; \
	fi

# The changed levels' routed starts are not built in CI, so their early
# checks read the 1.8 synthesized netlist.
.PHONY: lpm-850-early lpm-950-early

lpm-850-early lpm-950-early: lpm-%-early: $(call lpm_reference,850) $(call lpm_reference,950) $(LPM_DESIGN_950)
	signoff run $(lpm_config_$*) --early $(call lpm_reference,$*) --out build/signoff/lpm_$*_early

include lpm/lms_window.mk

# PATHS OF THE CHANGE
# The worst setup path at SS and the worst hold path at FF through every
# changed net and cut pin, in both modes, on the revision before and the
# changed layout after, each with the parasitics of its own sign-off run and
# one corner a session, as for the 1.4 change.
lpm_paths_before_850 := $(call lpm_start_dir,850)/final.def build/signoff/lp
lpm_paths_before_950 := $(call lpm_start_dir,950)/final.def build/signoff/lp950
lpm_paths_after_850 := $(call lpm_layout,850)/final.def $(call lpm_signoff_dir,850)
lpm_paths_after_950 := $(call lpm_layout,950)/final.def $(call lpm_signoff_dir,950)

.PHONY: lpm-paths

lpm-paths:
	@status=0; \
	for grade in $(LPM_GRADES); do \
	  out=$(LPM_DIR)/$$grade/paths; rm -rf $$out; mkdir -p $$out; \
	  for run in before after; do \
	    case $$grade$$run in \
	      850before) set -- $(lpm_paths_before_850);; 850after) set -- $(lpm_paths_after_850);; \
	      950before) set -- $(lpm_paths_before_950);; 950after) set -- $(lpm_paths_after_950);; \
	    esac; \
	    def=$$1; dir=$$2; \
	    for mode in func shift; do \
	      case $$grade$$mode in \
	        850func) sdc=$(lp_sdc_850);; 850shift) sdc=$(lp_shift_sdc_850);; \
	        950func) sdc=$(lp_sdc_950);; 950shift) sdc=$(lp_shift_sdc_950);; \
	      esac; \
	      for corner in SS FF; do \
	        if [ $$corner = SS ]; then delay=max; libs="$(call view_libs,SS)"; else delay=min; libs="$(call view_libs,FF)"; fi; \
	        test -f $$dir/parasitics/$$corner.spef || { echo "lpm-paths: FAIL, no $$dir/parasitics/$$corner.spef"; status=1; continue; }; \
	        LEFS="$(VIEW_LEFS)" LIBS="$$libs" DEF=$$def SDC=$$sdc SPEF=$$dir/parasitics/$$corner.spef \
	          NETS=$(LPM_DIR)/$$grade/layout/metal_nets.tsv DELAY=$$delay LABEL="$$run $$mode $$corner" \
	          OUT=$$out/$${run}_$${mode}_$$corner.tsv \
	          $(PNR_RUN) flow/metal_paths.tcl > $$out/$${run}_$${mode}_$$corner.log 2>&1 & \
	      done; \
	    done; \
	  done; \
	  wait; \
	  python3 flow/metal_paths.py $$out $$grade || status=1; \
	done; \
	exit $$status

# PICTURES OF THE CHANGE
# The nets that the change routed, highlighted over the cells around them
# (doc/lms_change_850.png and doc/lms_change_950.png, written here).
.PHONY: lpm-change-images

lpm-change-images:
	@for grade in $(LPM_GRADES); do \
	  QT_QPA_PLATFORM=offscreen DEF=$(abspath $(LPM_DIR))/$$grade/layout/final.def \
	    NETS=$(abspath $(LPM_DIR))/$$grade/layout/metal_nets.tsv IMAGE=$(abspath $(LPM_DIR))/$$grade/change_full.png \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -gui flow/picture_change.tcl \
	    > $(LPM_DIR)/$$grade/change_image.log 2>&1 || { tail -5 $(LPM_DIR)/$$grade/change_image.log; exit 1; }; \
	  grep '^picture: ' $(LPM_DIR)/$$grade/change_image.log; \
	  convert $(LPM_DIR)/$$grade/change_full.png -resize 900x -colors 64 png8:doc/lms_change_$$grade.png || exit 1; \
	done
