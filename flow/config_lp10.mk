# FLOW CONFIGURATION OF THE 850 MHZ RELEASE 1.10 REVISION
# The 850 MHz revision's configuration, laid out with the release 1.10
# netlist. The runs named below are those of the run record "LMS
# fundamental canceller and the release 1.10 layouts".
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# TRUNK ROUTE
# On the release 1.10 netlist the global router ran the trunk round the
# capture bank, 182.4 um against the straight 118.7 um, and the trunk check
# stopped the flow (T-1). Its guide is laid straight across the bank, as in
# the 950 MHz revision.
export TRUNK_GUIDE = 1

# SINK CLUSTERS
# The release 1.10 netlist puts 3,711 sinks behind the tap against 3,582, and
# the tree builder gives the free tree seven levels in place of six. Of the
# cluster sizes tried at the tree stage of one placement (20 to 60), 40 gave
# the earliest port registers after sizing, 281.7 ps against 292.4 ps with 30.
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 60

# PORT REGISTERS AHEAD OF THE TREE
# Runs that differed in the netlist alone put the latest port register
# anywhere from 276 to 302 ps on the placement estimate after sizing (T-4 to
# T-13), and up to 315.1 ps on the flow's extraction, against the 300 ps
# target. The port registers are built 25 ps ahead of the tree as skew by
# the tree builder, and read 272.0 to 283.0 ps (T-16).
export PORT_CLOCK_EARLY = 25

# RECOVERY MARGIN
# With the port registers ahead the recovery ended 3.8 ps under zero and the
# router took all of it back (T-11: no cell resized). Keeping 5 ps of setup,
# it trades (V-2: 10,051 cells).
export RECOVERY_SETUP_MARGIN = 5

# NEAR-CRITICAL CELLS OUT OF THE RECOVERY
# The recovery's first step sized 7,294 cells at once and took the worst of
# the corrector's product paths from +15.6 to -10.1 ps on the global route;
# it then took itself back whole, so that T-16 had no cell resized and 0.38 mW more
# logic than its recovered form. The cells on paths within 45 ps, the slack
# that it keeps (about 17 ps) and the 25 ps that the first step took, are
# held (W-1: 8,946 cells resized, route estimate 12.016 mW against 12.395).
export RECOVERY_HOLD_SLACK = 45

# PLACEMENT DENSITY
# The standard cells take about 31% of the rows, and the slot's density of
# 0.40 spread them over about four fifths of them. Switching power follows
# the wire, so the cells are placed at 0.55: wire length fell 6.5% at
# placement and the route estimate to 11.572 mW, under the power gate, with
# setup +22.8 ps on the flow's extraction and the latest port register 9 ps
# earlier (W-3).
export PLACE_DENSITY = 0.55

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_lp10.mk
$(STAGE_DIR)/4_1_cts.odb: $(FLOW_DIR)/port_clock.tcl $(FLOW_DIR)/port_registers.tcl
