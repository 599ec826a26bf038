include views/handoff.mk

# SOURCE LAYOUT
# The views are written from one level of the table in handoff.mk, by default
# the 850 MHz grade's, into that level's own folder. make views passes each
# grade's level through its gate first; layout-views and the view checks take
# the level as it stands (VIEW_LEVEL on the make line for another). A released
# layout (1.0 to 1.4) is written with its layout, chains, sign-off run and
# configuration, its ir-peak log (IR_REPORT_OWN) and a folder on the make line.
VIEW_LEVEL ?= $(HANDOFF_850)
VIEW_GRADE := $(HANDOFF_GRADE_$(VIEW_LEVEL))
VIEW_SOURCE_DIR := $(HANDOFF_LAYOUT_$(VIEW_LEVEL))
VIEW_SOURCE_DEF := $(VIEW_SOURCE_DIR)/final.def
VIEW_SOURCE_GDS := $(VIEW_SOURCE_DIR)/final.gds
VIEW_SOURCE_NETLIST := $(VIEW_SOURCE_DIR)/final.v
VIEW_SOURCE_CHAINS := $(VIEW_SOURCE_DIR)/scan_chains.txt
VIEW_SIGNOFF_DIR := $(HANDOFF_SIGNOFF_$(VIEW_LEVEL))
VIEW_SIGNOFF_CONFIG := $(HANDOFF_CONFIG_$(VIEW_LEVEL))

VIEWS_DIR := $(call level_views,$(VIEW_LEVEL))
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

VIEW_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEW_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_MODEL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_SCAN := $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEW_FILES := $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_MODEL_LIBS) $(VIEW_SDCS) $(VIEW_SCAN)

# KIT VIEWS
# The thresholds are those that the layout flow may use.
VIEW_VT := LVT RVT SLVT
view_libs = $(foreach vt,$(VIEW_VT),$(call asap7_lib,$(vt),$(1))) $(abspath $(MACRO_LIBS))
VIEW_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

VIEW_LAYOUT = VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(VIEW_SOURCE_DEF) PLATFORM_DIR=$(PLATFORM_DIR)

# Each mode's SDC as sign-off reads it.
VIEW_MODE_SDC_func := $(HANDOFF_FUNC_SDC_$(VIEW_LEVEL))
VIEW_MODE_SDC_shift := $(HANDOFF_SHIFT_SDC_$(VIEW_LEVEL))

.PHONY: layout-views view-cases

# The abstract's supply pins are held to the bump array of the flow settings.
VIEW_FLOW_CONFIG := flow/config.mk
VIEW_CHECK_ENV = VIEW_LEFS="$(VIEW_LEFS)" VIEW_CHECK_LIBS="$(call view_libs,SS)" VIEW_NETLIST=$(VIEW_NETLIST) \
  VIEW_SPEFS="$(VIEW_SPEFS)" VIEW_SDCS="$(VIEW_SDCS)" VIEW_LEF=$(VIEW_LEF) VIEW_SCAN=$(VIEW_SCAN) \
  VIEW_MODEL_LIBS="$(VIEW_MODEL_LIBS)" VIEW_DIE="$(VIEW_DIE)" VIEW_FLOW_CONFIG=$(VIEW_FLOW_CONFIG)
VIEW_GDS_CHECK = python3 views/check_gds.py --top $(TOP) --die $(VIEW_DIE) --abstract-cells $(MACROS) \
  --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp

# Half the widest spacing of each layer that can meet a neighbour: 1 um between
# 2 um straps on M8 and M9, 40 nm on M1 to M7, and 108 nm between wells plus the
# 23 nm by which the cells' own layers pass their outline.
VIEW_EDGE_CHECK = python3 views/check_edges.py --lefs $(VIEW_LEFS) --cell-clearance 0.077 --clearance 0.02 \
  --wide-clearance 0.5 --wide-layers M8 M9

layout-views: $(VIEW_FILES) $(MACRO_LIBS) views/check_views.tcl views/check_gds.py views/check_edges.py $(VIEW_FLOW_CONFIG)
	@status=0; \
	$(VIEW_CHECK_ENV) openroad -no_init -no_splash -exit views/check_views.tcl > $(VIEW_WORK)/check_views.log 2>&1 || status=1; \
	grep '^views:' $(VIEW_WORK)/check_views.log || status=1; \
	$(VIEW_GDS_CHECK) $(VIEW_GDS) || status=1; \
	$(VIEW_EDGE_CHECK) --def $(VIEW_SOURCE_DEF) || status=1; \
	ls -l $(VIEW_FILES) | awk '{ printf "views: %-28s %12d bytes\n", $$NF, $$5 }'; \
	$(MAKE) --no-print-directory model-check || status=1; \
	$(MAKE) --no-print-directory ir-report || status=1; \
	if [ $$status -ne 0 ]; then echo "views: FAILED, log in $(VIEW_WORK)/check_views.log" >&2; fi; \
	exit $$status

# Every level sits in the frozen slot. The die is read from the frozen outline,
# not from a layout folder, because a grade builds its own level only.
VIEW_OUTLINE := $(G950_OUTLINE)
VIEW_DIE = $(wordlist 3,4,$(shell grep DIE_AREA $(VIEW_OUTLINE) | cut -d= -f2))

# GDS, NETLIST AND SCAN DEFINITION
$(VIEW_GDS): $(VIEW_SOURCE_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_NETLIST): $(VIEW_SOURCE_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_SCAN): $(VIEW_SOURCE_CHAINS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ABSTRACT AND PARASITICS
$(VIEW_LEF) $(VIEW_SPEFS) &: $(VIEW_SOURCE_DEF) views/abstract.tcl views/read_layout.tcl flow/via_resistance.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_LAYOUT) VIEW_LEF=$(VIEW_LEF) VIEW_SPEFS="$(VIEW_SPEFS)" \
	  $(PNR_RUN) views/abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }

# TIMING MODELS
# One session a corner, so that no corner's delays leak into another's model.
$(VIEW_WORK)/func_model.sdc: $(VIEW_MODE_SDC_func)
	@mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_WORK)/func_model.sdc $(MACRO_LIBS) \
  views/timing_model.tcl views/read_layout.tcl
	$(VIEW_LAYOUT) VIEW_LIBS="$(call view_libs,$*)" VIEW_SPEF=$< VIEW_SDC=$(VIEW_WORK)/func_model.sdc \
	  VIEW_LIBRARY=$(TOP)_$* VIEW_LIB=$@ \
	  $(PNR_RUN) views/timing_model.tcl > $(VIEW_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/model_$*.log; exit 1; }

# CONSTRAINTS
# Written at the slow corner, where the port budgets are closest.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_SS.spef $(MACRO_LIBS) views/constraints.tcl views/read_layout.tcl \
  $(VIEW_MODE_SDC_func) $(VIEW_MODE_SDC_shift)
	$(VIEW_LAYOUT) VIEW_LIBS="$(call view_libs,SS)" VIEW_SPEF=$< VIEW_MODE_SDC=$(VIEW_MODE_SDC_$*) VIEW_SDC_OUT=$@ \
	  $(PNR_RUN) views/constraints.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }

include views/abstract_cases.mk
include views/model_check.mk
include views/ir_report.mk

# Every own check of the views, once on a bad input that it must fail.
view-cases: views-cases model-check-case ir-report-case
