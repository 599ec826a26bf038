# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_checks.tcl
# ECO AFTER ROUTING
# Hold is repaired to 3 ps past the SDC's uncertainty on the routed design's
# own extraction, which sign-off's extraction has read within a few ps.
export ECO_HOLD_MARGIN = 3
