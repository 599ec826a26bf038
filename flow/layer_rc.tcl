source $::env(PLATFORM_DIR)/setRC.tcl

# UPPER METAL
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# CLOCK WIRES
# Clock nets are routed on M5 to M7, so their estimate takes M5 in place of
# the platform's blend, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
