# FLOW CONFIGURATION OF THE LOW-POWER 950 MHZ REVISION
# The 850 MHz revision's configuration, with what the grade's clock asks for
# beside it. The grade's constraints come on the make line.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# POWER RECOVERY
# The scan enable reaches the registers' scan inputs through a tree that the
# post-route repair sizes; at 1052.63 ps it read -60 ps on the global route
# (A-1) and the recovery traded nothing. The recovery times the functional
# mode with scan enable and test mode low, and holds their trees.
export RECOVERY_FUNCTIONAL = 1

# SINK CLUSTERS
# At 950 MHz the tree builder's own clusters gave the free tree one more
# level than at 850 MHz (a root with two loads), the capture gate's clock pin
# came 27 ps later, and the tree's latest registers, the port registers among
# them, stood at 314 ps on the flow's extraction (A-1, A-2). Clusters of up to
# 30 sinks within 60 um take 15 ps off the tree at the placement estimate.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60

# TRUNK ROUTE
# With the clusters above, the global router ran the trunk 5.7 um off its
# line over the capture bank between x = 24.5 and 82 um, 130.0 um in all, and
# the trunk check stopped the flow (A-3). Held to 120 um and routed first, it
# still came out 130.0 um long. The trunk's guide is laid straight across
# the bank instead, in the free M6 track between two straps.
export TRUNK_GUIDE = 1

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_lp_950.mk
