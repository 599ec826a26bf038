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

# SRAM CLOCKS AND SCAN ORDER
# sram_clock.tcl and scan_reorder.tcl run after the tree, ahead of repair.
export SRAM_CLOCK_ADVANCE = 40
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_ORDER_SLACK = 2

# REPAIR
# Hold is repaired to 10 ps past the SDC's 8 ps of uncertainty. The ECO stage
# after routing repairs what extraction still shows, so this margin need not
# cover the whole difference between the estimate and extraction.
export HOLD_SLACK_MARGIN = 10
