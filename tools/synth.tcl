foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top out sdc threads libs rtl} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key= is missing"
  }
}

set_thread_count $option(threads)

# LIBRARIES
# Standard cells come first, because the first library sets the units (ps, fF).
# The SRAM views follow and stay black boxes with their own timing.
read_liberty {*}$option(libs)

# Drive strengths below x1 are barred, as are the flops without a scan twin
# (the flow swaps every flop for SDFH), scan flops, latches and clock gates
# other than those the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# SOURCES
read_rtl -top $option(top) {*}$option(rtl)

# REGISTERS
# Registers keep their names, their count and their polarity, so that the
# netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists option(hierarchy)] && $option(hierarchy) eq "keep"} {
  set_keep_hierarchy -all
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# ACTIVITY
# A weight on power prices switching by a run of the ports, from the reset on.
# It would also turn enables into clock gates of its own, without the test
# enable that scan needs, so gating stays with the RTL's gates.
set build_options {}
if {[info exists option(power)]} {
  set_clock_gating -off
  if {[info exists option(activity)]} {
    read_activity -scope $option(activity_scope) $option(activity)
  }
  lappend build_options -power $option(power)
}

# BUILD
if {[info exists option(stages)]} {
  file mkdir $option(stages)
  synthesize -stages $option(stages) {*}$build_options
} else {
  synthesize {*}$build_options
}

# REPORTS
report_results
report_cell_usage
report_estimate -path_count 5

write_netlist $option(out)
