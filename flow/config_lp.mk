# FLOW CONFIGURATION OF THE LOW-POWER 850 MHZ REVISION
# The baseline's configuration with the revision's power levers. The gates on
# held registers come with the netlist, from the power patch.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp_base.mk

# POWER RECOVERY
# After global routing, cells on paths with slack are downsized or take a
# higher threshold in a session of their own, on the global route's
# parasitics. The router's recovery trades only where the worst path stands
# well above the slack that it keeps for the wires to come, and it holds that
# figure (about 12 ps on the global route) in place of the design's worst
# slack. Routing has read the worst path about 8 ps better than the global
# route, so the post-route repair restores 22 ps of setup where a path falls
# under it, and the timing gate holds the +20 ps floor. The handshake
# crossings stay as repair left them.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_save.tcl
export RECOVERY_PERCENT = 100
export ECO_SETUP_MARGIN = 22
export RECOVERY_KEEP_FROM = u_apb.hs_req* u_apb.hs_write* u_apb.hs_addr* u_apb.hs_wdata* u_regs.hs_ack* \
  u_regs.hs_rdata* u_regs.hs_err* u_regs.irq_level* u_core_rst.stage2_n*

# CLOCK TREE
# With the 850 MHz bound of 20 ps on all skew the tree builder delays the
# west port registers through chains of single BUFx6f to the latest branch of
# the corrector, and the port registers reached 318.4 ps after extraction in
# the baseline against the 300 ps target. The bound over all registers is
# eased to the 45 ps that the tree builder's own report leaves room for; the
# port registers are still held within PORT_CLOCK_SKEW of each other. The
# trunk's second buffer spent 48.6 ps driving the trunk to the tree's root,
# so both trunk buffers and the root are BUFx24.
export CTS_MAX_SKEW = 45
export CLOCK_TRUNK_CELLS = BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L

# GATES AT THEIR SINKS
# Placement put the gates beside their enable logic: on the layout of release
# 1.5 (P-9), seven of the 27 gates stood 34 to 58 um from the centre of their
# sinks, the capture gate 47.6 um north of the bank that it clocks. Its tree
# ran 4 levels and 535 um to reach its 89 sinks, 152.6 ps from the gate's
# clock pin to its latest register on sign-off's extraction at SS, the
# deepest branch of the tree, and every free register was balanced to it.
# Each gate further than 10 um from its sinks' centre is moved there before
# its tree is built.
export CLOCK_GATES_AT_SINKS = 10

# PORT REGISTERS
# The placement estimate read the port registers 11.4 ps (P-9) to 17.2 ps
# (the baseline) early against sign-off's extraction. The port-register step
# aims with the larger offset: 280 ps on the estimate for 297 ps at sign-off,
# 3 ps inside the 300 ps target. The port registers and the clock cells on
# their paths are held through the power recovery and the post-route repair,
# and the timing gate times them on the flow's own extraction.
export PORT_CLOCK_MAX = 280
export PORT_CLOCK_HOLD = 1
export PORT_GATE_MAX = 300
export PORT_GATE_SKEW = 30

# TRUNK AFTER GLOBAL ROUTING
# The trunk from the port's buffer to the tap runs 118.7 um straight (A-1).
# The flow stops before detailed routing when the global route takes it more
# than 10 um longer, and it times the port registers on the global route.
export TRUNK_ROUTE_NET = clock_trunk_0_out
export TRUNK_ROUTE_MAX = 128.7

# SCAN ENDS
# The first and last flop of each chain are port registers of the scan pins.
# Behind the PLL's gate, which holds the step gates, the flops that the gate
# drives directly come 78 ps ahead of the other port registers, so the ends
# hang on no clock gate.
export SCAN_ENDS_UNGATED = 1

# STAGE DEPENDENCIES
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config_lp.mk
$(STAGE_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt_save.tcl $(FLOW_DIR)/trunk_route.tcl $(FLOW_DIR)/trunk_guide.tcl \
  $(FLOW_DIR)/port_registers.tcl
$(STAGE_DIR)/4_1_cts.odb: $(FLOW_DIR)/port_registers.tcl
