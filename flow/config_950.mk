# FLOW CONFIGURATION OF THE 950 MHZ GRADE
# The 850 MHz configuration, with the differences of a speed grade in the
# released channel slot. flow.mk names this file with FLOW_CONFIG, and gives
# the grade's netlist, constraints and build folder on the make line.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PINS
# The pins take the places of the routed 1.0 layout and are fixed before any
# placement, so no pin placement runs. pins_1_0.tsv is written from that
# layout by pin_places.py, and the floorplan check compares the placed pins
# with it.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_fixed.tcl
export PIN_PLACES = $(FLOW_DIR)/pins_1_0.tsv

# FIRST PLACEMENT AND SCAN
# With the pins fixed, the stock step skips the first placement; the hook
# places the cells and then stitches the chains, each ending at its own fixed
# scan pins.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_fixed_pins.tcl
export SCAN_FIXED_PINS = 1

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_950.mk $(FLOW_DIR)/pins_fixed.tcl $(FLOW_DIR)/pins_1_0.tsv
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/place_fixed_pins.tcl
