# FINAL REPORT
# The drop is judged by the grid sizing run and at sign-off, with the bumps as
# sources, so the final report leaves it out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
