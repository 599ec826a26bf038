# FLOW CONFIGURATION OF THE LOW-POWER 850 MHZ REVISION, BASELINE
# The layout of a grade in the released slot (pins and macros fixed where the
# routed 1.0 layout has them, the trunk and port-register settings of that
# grade, 12 ps of hold kept in hand after routing), with the 850 MHz
# block's settings for everything else, and the spare clusters placed after
# detailed placement. The revision's own settings are in config_lp.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config_950.mk
include $(FLOW_DIR)/spares.mk

# SPARE CLUSTERS
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_spares.tcl
export SPARE_REPORT = $(PNR_OUT_DIR)/spare_cells.txt
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)

# TIMING GATE
# After the last repair the flow stops unless both modes keep this much setup
# at both corners, and hold, on its own extraction.
export ROUTE_SETUP_FLOOR = 20

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_lp_base.mk
$(STAGE_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/place_spares.tcl $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/spares.mk
