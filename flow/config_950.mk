# FLOW CONFIGURATION OF THE 950 MHZ GRADE
# The 850 MHz configuration, with the differences of a speed grade in the
# released channel slot. flow.mk names this file with FLOW_CONFIG, and gives
# the grade's netlist, constraints and build folder on the make line.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PINS
# The pins take the places of the routed 1.0 layout and are fixed before any
# placement, so no pin placement runs. places_1_0.tsv is written from that
# layout by pin_places.py, and the floorplan check compares the placed pins
# with it.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_fixed.tcl
export PIN_PLACES = $(FLOW_DIR)/places_1_0.tsv

# FIRST PLACEMENT AND SCAN
# With the pins fixed, the stock step skips the first placement; the hook
# places the cells and then stitches the chains, each ending at its own fixed
# scan pins.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_fixed_pins.tcl
export SCAN_FIXED_PINS = 1

# PORT REGISTER CLOCK
# The tree hung eight of the sample port registers on a branch through a
# BUFx6f, 307.5 ps at SS after extraction against the 300 ps target, with
# 30.2 ps between the port registers. After the tree, clock buffers on the
# latest or earliest port register's path are sized until the port registers
# arrive within these figures on the placement estimate, which read about
# 17 ps early at the latest and 5 ps narrow against extraction.
export PORT_CLOCK_MAX = 272
export PORT_CLOCK_SKEW = 18

# CLOCK TRUNK
# The trunk crosses the capture bank on M6, the fullest layer above it. At
# twice the spacing the global router found no room there and took the trunk
# round the bank's north edge, 185 um instead of 117, which added up to 18 ps
# at every register. At the minimum spacing it crosses the bank 8 um off its
# line. The trunk keeps its wider wires.
export CLOCK_TRUNK_SPACING = *1

# HOLD AFTER ROUTING
# Sign-off's extraction read up to 8.3 ps less hold at FF in shift mode than
# the flow's own, on the crossings from the handshake registers into
# hs_rdata, where the core clock arrives 133 ps after the APB clock. The
# post-route repair keeps 12 ps in hand instead of 3.
export ECO_HOLD_MARGIN = 12

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_950.mk $(FLOW_DIR)/pins_fixed.tcl $(FLOW_DIR)/places_1_0.tsv
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/place_fixed_pins.tcl
$(STAGE_DIR)/4_1_cts.odb: $(FLOW_DIR)/port_clock.tcl
