export DESIGN_NAME = ale_top
export DESIGN_NICKNAME = ale_top
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_DIR := $(abspath $(FLOW_DIR))

# NETLIST AND CONSTRAINTS
# The flow starts from the synthesized netlist that flow.mk copies into the
# results folder as 1_2_yosys.v, so the stock synthesis never runs.
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
export SDC_TEST_FREE = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x64.lib \
                         $(MACRO_LIB_DIR)/fakeram7_64x256.lib

# FLOORPLAN
# DIE_AREA and CORE_AREA come from outline.mk, which outline.tcl writes from
# the netlist. The core stands two rows and ten sites inside the die, and the
# macros sit flush on the core's edges, so that no shape reaches the die edge
# but the signal pins (derived in the physical design note).
-include $(OUTLINE_MK)
export PLACE_SITE = asap7sc7p5t
export TARGET_UTILIZATION = 0.54
export CORE_INSET = 0.54
export WEST_STRIP = 20.0
# The west strip holds little logic beside the sample port registers, and it
# gives up the width of the inset so that the die stays as frozen.
export MIN_WEST_STRIP = 9.0
export CHANNEL = 15.0
export MIN_CORRIDOR = 30.0
export SCAN_KEEP_OUT = u_core_rst.* u_apb_rst.*
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0.4 1.0

# TAPS
# Channel rows stop 0.4 um short of the macros. A row then ends within one
# site of 0.5 um from the macro edge and keeps its taps.
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.4
export MACRO_ROWS_HALO_Y = 1.0
export TAP_DISTANCE = 25

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export BUMP_PITCH = 50.0
export BUMP_SIZE = 16.0
# M9 straps under each landing, 2 um wide with 4 um between them, which is
# what the grid generator built from the sized grid's five straps at 1 um gaps
# (it left out the second and fourth of each bundle).
export BUMP_STRAPS = 3
export BUMP_STRAP_WIDTH = 2.0
export BUMP_STRAP_GAP = 4.0

# PLACEMENT
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/checks_global.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/checks_detail.tcl
export SCAN_CHAINS = 8
export SCAN_MAX_CHAIN = 700

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE, ROUTING AND FINISH
# flow.mk sets FLOW_CLOSING for these stages alone, so that placement keeps
# the single slow corner and the platform's wire values.
ifeq ($(FLOW_CLOSING),1)
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
endif

# STAGE DEPENDENCIES
# Hook scripts are no prerequisites of the stock stages, so a change to one
# restarts the flow from the stage that sources it.
STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/scan_swap.tcl $(OUTLINE_MK) $(FLOW_DIR)/config.mk
$(STAGE_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/macros.tcl
$(STAGE_DIR)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/tapcell.tcl
$(STAGE_DIR)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/guides.tcl $(FLOW_DIR)/scan_stitch.tcl
$(STAGE_DIR)/3_2_place_iop.odb: $(FLOW_DIR)/pins.tcl
$(STAGE_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/checks_global.tcl
$(STAGE_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/checks_detail.tcl
$(STAGE_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.mk $(FLOW_DIR)/layer_rc.tcl $(FLOW_DIR)/clock_tree.tcl \
  $(FLOW_DIR)/clock_repair.tcl $(FLOW_DIR)/sram_clock.tcl $(FLOW_DIR)/scan_reorder.tcl
$(STAGE_DIR)/5_1_grt.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/route_checks.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(FLOW_DIR)/final.mk $(FLOW_DIR)/final_timing.tcl
