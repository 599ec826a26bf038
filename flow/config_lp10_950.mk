# FLOW CONFIGURATION OF THE 950 MHZ RELEASE 1.10 REVISION
# The 950 MHz revision's configuration, laid out with the release 1.10
# netlist. The runs named below are those of the run record "LMS
# fundamental canceller and the release 1.10 layouts".
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp_950.mk

# SINK CLUSTERS
# As at 850 MHz the free tree has seven levels, and clusters of 40 are used.
export CTS_CLUSTER_SIZE = 40

# PORT REGISTERS AHEAD OF THE TREE
# Runs that differed in the netlist alone put the latest port register at
# 286.5 to 308.8 ps on the placement estimate after sizing (T-4 to T-10),
# against the aim of 280 ps, and the flow's extraction added about 17 ps.
# The port registers are built 25 ps ahead of the tree as skew by the tree
# builder, and read 271.6 to 281.5 ps (T-16).
export PORT_CLOCK_EARLY = 25

# RECOVERY MARGIN
# The recovery traded the corrector's products down until the post-route
# repair could not bring them back over the +20 ps floor: +9.3 to +18.7 ps
# after routing in T-4, T-6, T-9, T-11 and V-3 (10 ps kept). With 20 ps kept
# the gate read +26.1 ps (V-4) and +22.8 ps (T-16).
export RECOVERY_SETUP_MARGIN = 20

# SPARE COVER
# The spare clusters reached every open logic cell within 17.96 um when they
# were placed, but the cells that the later repairs added left one 20.12 um
# from a full cluster, over the spare check's 20 um (T-16). The clusters aim
# at 16 um here.
export SPARE_COVER = 16

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_lp10_950.mk
$(STAGE_DIR)/4_1_cts.odb: $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/port_registers.tcl
