FLOW_HOME ?= /opt/orfs/flow
SYNTH_NETLIST ?= build/synth/ale_top.v
SYNTH_SDC ?= constraints/func.sdc
PNR_RUN ?= openroad -no_init -exit
# The flow configuration. A speed grade names its own, which includes this one.
FLOW_CONFIG ?= flow/config.mk

PNR_DIR := build/pnr
PNR_WORK := $(abspath $(PNR_DIR))
PNR_RESULTS := $(PNR_WORK)/results/asap7/ale_top/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/ale_top/base
PNR_OUT := $(PNR_DIR)/ale_top
OUTLINE_MK := $(abspath $(PNR_OUT)/outline.mk)

PLACED_DEF := $(PNR_OUT)/placed.def
FLOW_NETLIST := $(PNR_OUT)/placed.v
SCAN_DEF := $(PNR_OUT)/scan_chains.txt
PLACED_SCAN_DEF := $(PNR_OUT)/scan_chains_placed.txt
PLACEMENT_IMAGE := doc/placement.png
FINAL_DEF := $(PNR_OUT)/final.def
FINAL_GDS := $(PNR_OUT)/final.gds
FINAL_NETLIST := $(PNR_OUT)/final.v
LAYOUT_IMAGE := doc/layout.png
CONGESTION_IMAGE := runs/route_congestion.png

export OUTLINE_MK
export PNR_OUT_DIR = $(abspath $(PNR_OUT))
export MACRO_LIB_DIR = $(abspath build/macros)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(PNR_WORK) NUM_CORES=8 \
  $(ORFS_TOOLS) -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan global-place place check-floorplan check-floorplan-case ir-sizing ir-map placement-image placed-timing \
  cts route final routed-timing congestion-image layout-image

# NETLIST INTO THE FLOW
# A new netlist or SDC invalidates every stage, since the stock rules are told
# to take both as old.
$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/2_* $(PNR_RESULTS)/3_*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	@mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/2_* $(PNR_RESULTS)/3_*
	cp $< $@

# OUTLINE
# Sized from the netlist, unless OUTLINE_FIXED names an outline taken as
# fixed figures, as a speed grade in the released slot does.
OUTLINE_FIXED ?=
ifeq ($(OUTLINE_FIXED),)
$(OUTLINE_MK): $(PNR_RESULTS)/1_2_yosys.v flow/outline.tcl flow/config.mk
	@mkdir -p $(PNR_OUT)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/outline.tcl) RUN_LOG_NAME_STEM=outline
else
$(OUTLINE_MK): $(OUTLINE_FIXED)
	@mkdir -p $(PNR_OUT)
	cp $< $@
endif

# STAGES
floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(OUTLINE_MK) $(MACRO_LIBS)
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(PNR_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

# CLOCK TREE, ROUTING AND FINISH
# These stages run with FLOW_CLOSING, which adds the fast corner and the
# clock settings. Placement is brought up to date first and without it.
ORFS_CLOSING = $(ORFS) FLOW_CLOSING=1 SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC))

# Hold in shift mode is repaired after the tree, in a session of its own, and
# its database takes the place of the tree stage's for global routing.
SHIFT_HOLD_ODB := $(PNR_RESULTS)/4_2_shift_hold.odb

$(SHIFT_HOLD_ODB): $(PNR_RESULTS)/4_1_cts.odb flow/shift_hold.tcl $(SHIFT_SDC)
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold

cts: place
	$(ORFS_CLOSING) cts
	$(MAKE) --no-print-directory $(SHIFT_HOLD_ODB)
	cmp -s $(SHIFT_HOLD_ODB) $(PNR_RESULTS)/4_cts.odb || cp $(SHIFT_HOLD_ODB) $(PNR_RESULTS)/4_cts.odb

# ECO AFTER ROUTING
# The routed database is timed on its own extraction in each mode, what misses
# is repaired, and the changed nets are routed again. Its result takes the
# place of the route stage's database for the finish, unless nothing changed.
ECO_ODB := $(PNR_RESULTS)/5_4_eco.odb

$(ECO_ODB): $(PNR_RESULTS)/5_3_fillcell.odb flow/eco_repair.tcl flow/eco_route.tcl flow/via_resistance.tcl \
  flow/route.mk $(SHIFT_SDC)
	rm -f $(PNR_RESULTS)/5_4_eco*
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco_func \
	  TIMING_MODE=func ECO_IN=5_3_fillcell.odb ECO_OUT=5_4_eco_func.odb
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift \
	  TIMING_MODE=shift ECO_IN=5_4_eco_func.odb ECO_OUT=5_4_eco_shift.odb
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route \
	  ECO_IN=5_4_eco_shift.odb ECO_OUT=5_4_eco.odb
	if grep -qx "no change" $(PNR_RESULTS)/5_4_eco_status.txt; then cp $(PNR_RESULTS)/5_3_fillcell.odb $@; fi
	@echo "eco: $$(cat $(PNR_RESULTS)/5_4_eco_status.txt)"

# With POWER_RECOVERY=1 cells on paths with slack are downsized after global
# routing, in a session of its own, from the database that the global-route
# stage saved before it wrote its own, and the result takes that stage's place.
POWER_RECOVERY ?=
RECOVERY_ODB := $(PNR_RESULTS)/5_1_recovery.odb

$(RECOVERY_ODB): $(PNR_RESULTS)/5_1_grt_repaired.odb flow/power_recovery.tcl
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/power_recovery.tcl) RUN_LOG_NAME_STEM=5_1_recovery \
	  RECOVERY_IN=5_1_grt_repaired.odb RECOVERY_OUT=5_1_recovery.odb

route: cts
	$(if $(POWER_RECOVERY),$(ORFS_CLOSING) $(PNR_RESULTS)/5_1_grt.odb)
	$(if $(POWER_RECOVERY),$(MAKE) --no-print-directory $(RECOVERY_ODB))
	$(if $(POWER_RECOVERY),cmp -s $(RECOVERY_ODB) $(PNR_RESULTS)/5_1_grt.odb || cp $(RECOVERY_ODB) $(PNR_RESULTS)/5_1_grt.odb)
	$(ORFS_CLOSING) route
	$(MAKE) --no-print-directory $(ECO_ODB)
	cmp -s $(ECO_ODB) $(PNR_RESULTS)/5_route.odb || cp $(ECO_ODB) $(PNR_RESULTS)/5_route.odb

# With ROUTE_GATE=route-gate the routed design is timed in both modes at both
# corners after the last repair, and the flow stops there if setup falls under
# the configuration's ROUTE_SETUP_FLOOR or hold is missed.
ROUTE_GATE ?=

.PHONY: route-gate

route-gate: route
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/route_gate.tcl) RUN_LOG_NAME_STEM=5_5_gate_func$(GATE_LOG) \
	  TIMING_MODE=func GATE_IN=$(GATE_IN) GATE_ALLOW_FAULTS=$(GATE_ALLOW_FAULTS)
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/route_gate.tcl) RUN_LOG_NAME_STEM=5_5_gate_shift$(GATE_LOG) \
	  TIMING_MODE=shift GATE_IN=$(GATE_IN) GATE_ALLOW_FAULTS=$(GATE_ALLOW_FAULTS)

GATE_IN ?= 5_route.odb
GATE_LOG ?=
GATE_ALLOW_FAULTS ?= 0

# The layout is copied out only where it changed, so that what was judged from
# it keeps its date.
final: route $(ROUTE_GATE)
	$(ORFS_CLOSING) finish
	cmp -s $(PNR_RESULTS)/6_final.def $(FINAL_DEF) || cp $(PNR_RESULTS)/6_final.def $(FINAL_DEF)
	cmp -s $(PNR_RESULTS)/6_final.gds $(FINAL_GDS) || cp $(PNR_RESULTS)/6_final.gds $(FINAL_GDS)
	cmp -s $(PNR_RESULTS)/6_final.v $(FINAL_NETLIST) || cp $(PNR_RESULTS)/6_final.v $(FINAL_NETLIST)

routed-timing: final
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/routed_timing.tcl) RUN_LOG_NAME_STEM=routed_func TIMING_MODE=func
	$(ORFS_CLOSING) run RUN_SCRIPT=$(abspath flow/routed_timing.tcl) RUN_LOG_NAME_STEM=routed_shift TIMING_MODE=shift

# CHECKS
# A speed grade in the released slot adds --frozen-die and --pins here.
CHECK_FLOORPLAN_ARGS ?=

check-floorplan: $(PLACED_DEF)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --outline $(OUTLINE_MK) --chains $(PLACED_SCAN_DEF) --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(CHECK_FLOORPLAN_ARGS)

# The same check on a small placed design that breaks its rules must fail.
check-floorplan-case:
	@output="$$(python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --config flow/config.mk \
	  --outline tests/cases/floorplan_bad/outline.mk --chains tests/cases/floorplan_bad/scan_chains.txt \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef 2>&1)"; status=$$?; \
	echo "$$output" | tail -1; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "FAIL  pin sides"; then \
	  echo "check-floorplan-case: the bad floorplan failed, as it must"; \
	else \
	  echo "check-floorplan-case: FAIL, the bad floorplan passed"; exit 1; \
	fi

# IR SIZING
ir-sizing: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ir_sizing.tcl) RUN_LOG_NAME_STEM=ir_sizing

placed-timing: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing

# PICTURE
# The screenshot is reduced to eight grey levels to keep the committed file small.
placement-image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PLACED_DEF)) IMAGE=$(abspath $(PNR_OUT)/placement_full.png) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/picture.tcl
	convert $(PNR_OUT)/placement_full.png -colorspace Gray -colors 8 -depth 4 png8:$(PLACEMENT_IMAGE)

# The usage map is drawn from the global-route stage's DEF, routed again in
# the open router, since the router's own database cannot be read there.
congestion-image: route
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_RESULTS)/5_1_grt.def IMAGE=$(abspath $(PNR_OUT)/congestion_full.png) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/congestion.tcl
	convert $(PNR_OUT)/congestion_full.png -resize 800x -colors 32 png8:$(CONGESTION_IMAGE)

layout-image: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FINAL_DEF)) IMAGE=$(abspath $(PNR_OUT)/layout_full.png) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit flow/picture_route.tcl
	convert $(PNR_OUT)/layout_full.png -colors 16 -depth 4 png8:$(LAYOUT_IMAGE)

# IR MAP
ir-map:
	python3 flow/ir_map.py --csv $(PNR_OUT)/ir_VDD_1p25.csv $(PNR_OUT)/ir_VSS_1p25.csv \
	  --die $(wordlist 3,4,$(shell grep DIE_AREA $(OUTLINE_MK) | cut -d= -f2)) --out runs/ir_sizing.png

