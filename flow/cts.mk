# CORNERS
# From the clock tree on, repair sees setup and hold at both corners. The
# SRAMs have a typical view only, which serves at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# CLOCK TREE
# clock_tree.tcl places the trunk and sets CTS_ARGS with the tree's roots.
# Port budgets follow the tree, so the flow's own repair after the tree is
# skipped and clock_repair.tcl repairs once the SDC is read again.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The bound is tighter than the 30 ps target, since extraction read up to 30 ps
# on a tree built to 30.
export CTS_MAX_SKEW = 20
export MIN_CLK_ROUTING_LAYER = M5

# REPAIR
# Hold is repaired to 20 ps past the SDC's 8 ps of uncertainty, to cover the
# difference between the flow's parasitics and extraction. With 10 ps, FF hold
# after extraction was down to 2 ps in shift mode.
export HOLD_SLACK_MARGIN = 20
