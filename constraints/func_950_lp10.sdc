source /opt/signoff/sdc.tcl

# Function mode of the 950 MHz grade in release 1.10. It differs from the
# 850 MHz constraints of that release in the core period alone, which also
# sets the bounds of the resets and crossings.

set core_period 1052.63
set apb_period 10000.0

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# MODE
# Functional mode holds the scan enable and test mode low. The layout flow sets
# SDC_TEST_FREE so that both stay free there and shift paths get hold repair too.
if {![info exists ::env(SDC_TEST_FREE)] || $::env(SDC_TEST_FREE) ne "1"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# WEST AND EAST, CORE_CLK
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 530 [get_ports {smp_valid smp_data[*] smp_trig}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_data[*] smp_trig}]
set_output_delay {*}$core_outside -max 590 [get_ports {cor_valid cor_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cor_valid cor_data[*]}]

# NORTH, APB_CLK
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SOUTH, TEST PORTS
# Every chain starts and ends on a core_clk register, so the scan ports are
# budgeted against that clock as the other core ports are.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 530 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and presetn are asynchronous and enter only through their two-flop
# reset synchronizers. The zero input delays give the timer a start point, and
# the bound of one core period replaces the setup check to keep the wire to the
# first stage short.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets have no phase relation to either clock, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable while its request is synchronized, so setup is
# bounded by one core period to keep the sampled skew small.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Same reason as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The two clocks have no phase relation, so no hold check between them exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# APB REQUEST
# The core cycle in which an APB write acts (note "Interface", section "APB")
# holds while the request reaches the first flop of the core's synchronizer
# less than half a core period before or after the clk edge at that flop.
# The two bounds below check exactly that, so they keep the clock insertions
# of both sides. The hold false path of the APB side therefore leaves out the
# request register, whose only core_clk endpoint is that flop.
set request_from [get_pins {u_apb.hs_req*/CLK}]
set request_to [get_pins {u_regs.u_req_sync.stage1*/D}]
set apb_other_starts {}
foreach pin [all_registers -clock apb_clk -clock_pins] {
  if {[lsearch -exact $request_from $pin] < 0} {
    lappend apb_other_starts $pin
  }
}
set_false_path -hold -from $apb_other_starts -to [get_clocks core_clk]
set_max_delay [expr {$core_period / 2.0}] -from $request_from -to $request_to
set_min_delay [expr {-$core_period / 2.0}] -from $request_from -to $request_to
