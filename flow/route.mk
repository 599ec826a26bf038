# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_checks.tcl
