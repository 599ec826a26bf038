# 950 MHZ GRADE
# The release 1.1 function (the patched copy that eco.mk writes) implemented
# again at a 1052.63 ps core period, in the outline, pins, bumps and grid of
# the released block. The flow, checks and views are those of the 850 MHz
# block, run again by make with the grade's netlist, constraints, flow
# configuration and build folder on the make line, so that the released files
# and builds stay as they are.
G950_DIR := build/g950
G950_PERIOD_NS := 1.05263
G950_SDC := constraints/func_950.sdc
G950_SHIFT_SDC := constraints/shift_950.sdc
G950_FLOW_CONFIG := flow/config_950.mk
G950_OUTLINE := flow/outline_950.mk
G950_PINS := flow/places_1_0.tsv
G950_DESIGN := $(G950_DIR)/design.json
G950_LIMITS := signoff/ale_top_950.limits.toml
G950_SIGNOFF_CONFIG := signoff/ale_top_950.toml
G950_SIGNOFF_DIR := build/signoff/g950
G950_OWN_DIR := build/own_950
G950_PNR_OUT := $(G950_DIR)/pnr/ale_top
G950_SYNTH_NETLIST := $(G950_DIR)/synth/ale_top.v
G950_PLACED_DEF := $(G950_PNR_OUT)/placed.def
G950_FINAL_DEF := $(G950_PNR_OUT)/final.def
G950_FINAL_NETLIST := $(G950_PNR_OUT)/final.v
G950_FROZEN_DIE = $(shell sed -n 's/^export DIE_AREA = //p' $(G950_OUTLINE))

G950_VARS = SYNTH_DIR=$(G950_DIR)/synth SYNTH_NETLIST=$(G950_SYNTH_NETLIST) SYNTH_STAGES=$(G950_DIR)/synth/stages \
  SYNTH_SDC=$(G950_SDC) SHIFT_SDC=$(G950_SHIFT_SDC) RTL_FILES="$(ECO_RTL_FILES)" \
  PNR_DIR=$(G950_DIR)/pnr FLOW_CONFIG=$(G950_FLOW_CONFIG) OUTLINE_FIXED=$(G950_OUTLINE) \
  EQUIV_DIR=$(G950_DIR)/equivalence OWN_DIR=$(G950_OWN_DIR) CHECK_LIMITS=$(G950_LIMITS) \
  PLACEMENT_IMAGE=$(G950_PNR_OUT)/placement.png LAYOUT_IMAGE=$(G950_PNR_OUT)/layout.png \
  CONGESTION_IMAGE=$(G950_PNR_OUT)/congestion.png
G950_MAKE = $(MAKE) --no-print-directory -f Makefile $(G950_VARS)

.PHONY: g950-src g950-synth g950-floorplan g950-global-place g950-place g950-cts g950-route g950-final \
  g950-placed-timing g950-routed-timing g950-equivalence g950-check-floorplan g950-check-floorplan-case \
  g950-pins-check g950-bench g950-early g950-signoff g950-own-checks g950-own-cases \
  g950-placement-image g950-layout-image g950-congestion-image

# SOURCES
# The grade's design file describes the patched copy with the grade's clock.
g950-src: $(G950_DESIGN)

$(G950_DESIGN): $(ECO_DESIGN) g950/design_grade.py
	@mkdir -p $(G950_DIR)
	python3 g950/design_grade.py $(ECO_DESIGN) $@ $(G950_PERIOD_NS) $(G950_FLOW_CONFIG) $(G950_SDC)

# SYNTHESIS AND LAYOUT
g950-synth: $(ECO_DESIGN)
	@$(G950_MAKE) synth

g950-floorplan g950-global-place g950-place g950-cts g950-route g950-final g950-placed-timing g950-routed-timing \
  g950-equivalence g950-placement-image g950-layout-image g950-congestion-image: g950-%: $(ECO_DESIGN)
	@$(G950_MAKE) $*

# FLOORPLAN CHECKS
# The grade is held to the frozen outline and to the pin places of the routed
# 1.0 layout, besides every floorplan and scan rule of the 850 MHz block.
G950_FLOORPLAN_ARGS := --frozen-die $(G950_OUTLINE) --pins $(G950_PINS)

g950-check-floorplan: $(ECO_DESIGN)
	@$(G950_MAKE) check-floorplan CHECK_FLOORPLAN_ARGS="$(G950_FLOORPLAN_ARGS)"

# The same check on the grade's placed design with a grown die, three rows
# taller at 2:1 (220.32 x 110.16 um), about what the outline script would size
# for the grade's netlist, must fail.
g950-check-floorplan-case:
	@mkdir -p $(G950_DIR)/cases
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 220320 110160 ) ;/' $(G950_PLACED_DEF) > $(G950_DIR)/cases/placed_grown.def
	@output="$$(python3 flow/check_floorplan.py --def $(G950_DIR)/cases/placed_grown.def --config flow/config.mk \
	  --outline $(G950_PNR_OUT)/outline.mk --chains $(G950_PNR_OUT)/scan_chains_placed.txt \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(G950_FLOORPLAN_ARGS) 2>&1)"; status=$$?; \
	echo "$$output" | grep '^FAIL' | head -3; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "FAIL  frozen outline"; then \
	  echo "g950-check-floorplan-case: the grown outline failed, as it must"; \
	else \
	  echo "g950-check-floorplan-case: FAIL, the grown outline passed"; exit 1; \
	fi

# The pin table against the routed 1.0 layout that make rebuilds.
g950-pins-check: $(FINAL_DEF)
	python3 flow/pin_places.py compare $(FINAL_DEF) $(G950_PINS)

# SIGN-OFF
g950-bench: $(G950_DESIGN)
	signoff run $(G950_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/g950_bench

g950-early: $(G950_DESIGN)
	signoff run $(G950_SIGNOFF_CONFIG) --early $(G950_PLACED_DEF) --out build/signoff/g950_early

# The whole sign-off of the grade's layout, then the project's own scripts on
# it with the patched RTL, the grade's chains, constraints and SRAM estimates,
# and the parasitics and workload power of that run. Utilization is held to
# the frozen die.
# The whole sign-off compares the pins after both grades are built, since the
# 1.0 layout is built beside the grade there.
G950_SIGNOFF_PINS ?= g950-pins-check

g950-signoff: g950-final $(G950_SIGNOFF_PINS) $(G950_DESIGN)
	@status=0; \
	signoff run $(G950_SIGNOFF_CONFIG) --out $(G950_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory g950-own-checks || status=1; \
	exit $$status

g950-own-checks: $(G950_DESIGN)
	@slow_spef=$$(ls $(G950_SIGNOFF_DIR)/parasitics/*SS*.spef 2>/dev/null | head -1); \
	$(G950_MAKE) own-checks CHECK_RTL="$(ECO_RTL_FILES)" \
	  CHECK_NETLIST=$(G950_FINAL_NETLIST) CHECK_DEF=$(G950_FINAL_DEF) \
	  CHECK_SPEF=$$slow_spef CHECK_POWER=$(G950_SIGNOFF_DIR)/power/instances.tsv \
	  UTILIZATION_FROZEN="$(G950_FROZEN_DIE)"

g950-own-cases: $(G950_DESIGN)
	@$(G950_MAKE) own-cases CHECK_RTL="$(ECO_RTL_FILES)" \
	  CHECK_NETLIST=$(G950_FINAL_NETLIST) CHECK_DEF=$(G950_FINAL_DEF)

# HAND-OFF VIEWS
# Every view of the 850 MHz block, written and checked again from the level
# that the grade hands off (HANDOFF_950 in views/handoff.mk), with that
# level's layout, sign-off run, constraints and own IR check.
.PHONY: g950-views g950-layout-views g950-view-cases g950-ir-report-picture

g950-views: views-950

g950-layout-views g950-view-cases g950-ir-report-picture: g950-%:
	@$(MAKE) --no-print-directory VIEW_LEVEL=$(HANDOFF_950) $*

# SAME SLOT
# The chip takes either grade in one slot, so the abstracts of both grades
# must be equal, and equal to the abstract of the released 1.0 layout. Each
# earlier revision that a grade has handed off is compared as well.
SAME_SLOT_LEVELS := ale_top_lp ale_top_950_lp
level_abstract = build/views/abstracts/$(1)/$(TOP).lef
SAME_SLOT_LEFS ?= $(call level_views,$(HANDOFF_850))/$(TOP).lef $(call level_views,$(HANDOFF_950))/$(TOP).lef \
  $(foreach level,$(SAME_SLOT_LEVELS),$(call level_abstract,$(level))) build/views_1_0/ale_top.lef

.PHONY: same-slot same-slot-case released-abstract level-abstracts $(addprefix abstract-,$(SAME_SLOT_LEVELS))

# A missing abstract fails the check, and the others are still compared.
same-slot:
	@status=0; found=""; \
	for lef in $(SAME_SLOT_LEFS); do \
	  if [ -s $$lef ]; then found="$$found $$lef"; else echo "same-slot: FAIL, no abstract $$lef"; status=1; fi; \
	done; \
	first=$$(echo $$found | cut -d' ' -f1); \
	for lef in $$found; do \
	  cmp -s $$first $$lef || { echo "same-slot: FAIL, the abstracts $$first and $$lef differ"; diff $$first $$lef | head -6; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "same-slot: PASS, the abstracts $(SAME_SLOT_LEFS) are identical"; fi; \
	exit $$status

# The abstract alone of each level, from its layout as it stands. The layout
# is no prerequisite, since its rule would build a level that no grade hands
# off, so the abstract is written again on every run.
level-abstracts:
	@status=0; \
	for level in $(SAME_SLOT_LEVELS); do $(MAKE) --no-print-directory abstract-$$level || status=1; done; \
	exit $$status

$(addprefix abstract-,$(SAME_SLOT_LEVELS)): abstract-%: views/abstract.tcl views/read_layout.tcl
	@rm -f $(call level_abstract,$*)
	@test -s $(HANDOFF_LAYOUT_$*)/final.def || \
	  { echo "abstract-$*: FAIL, no layout $(HANDOFF_LAYOUT_$*)/final.def (make $(HANDOFF_TARGET_$*) builds it)"; exit 1; }
	@mkdir -p $(dir $(call level_abstract,$*))
	@VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(HANDOFF_LAYOUT_$*)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LEF=$(call level_abstract,$*) VIEW_SPEFS= \
	  $(PNR_RUN) views/abstract.tcl > $(dir $(call level_abstract,$*))abstract.log 2>&1 || \
	  { tail -20 $(dir $(call level_abstract,$*))abstract.log; echo "abstract-$*: FAIL, no abstract written"; exit 1; }
	@echo "abstract-$*: $(call level_abstract,$*) from $(HANDOFF_LAYOUT_$*)/final.def"

# The abstract of the released 1.0 layout, written as the hand-off writes it.
released-abstract: final
	@mkdir -p build/views_1_0/work
	@$(MAKE) --no-print-directory build/views_1_0/ale_top.lef VIEWS_DIR=build/views_1_0 VIEW_SOURCE_DEF=$(FINAL_DEF)

# The same comparison with one pin of the grade's abstract moved by one
# manufacturing grid step must fail.
same-slot-case:
	@mkdir -p $(G950_DIR)/cases
	@awk '/PIN cor_data\[0\]/ { pin = 1 } pin && $$1 == "RECT" && !done { $$2 = sprintf("%.4f", $$2 + 0.001); done = 1 } { print }' \
	  $(call level_views,$(HANDOFF_950))/$(TOP).lef > $(G950_DIR)/cases/ale_top_moved_pin.lef
	@output="$$($(MAKE) --no-print-directory same-slot \
	  SAME_SLOT_LEFS="$(call level_views,$(HANDOFF_850))/$(TOP).lef $(G950_DIR)/cases/ale_top_moved_pin.lef" 2>&1)"; \
	status=$$?; echo "$$output" | head -1; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "same-slot: FAIL, the abstracts"; then \
	  echo "same-slot-case: the moved pin failed, as it must"; \
	else \
	  echo "same-slot-case: FAIL, the moved pin was not caught"; exit 1; \
	fi
