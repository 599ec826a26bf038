source $::env(SCRIPTS_DIR)/load.tcl

# A PORT REGISTER CLOCKED LATE AFTER ROUTING
# Two delay cells ahead of the clock pin of the sample trigger register, one
# of the west port registers, as a repair that was not held off the port
# registers' clock could leave them. Its clock then arrives past the 300 ps
# target, and the port-register part of the timing gate must stop the flow.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match u_ingest.in_trig* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  utl::error FLW 972 "gate case: no sample trigger register"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$register getLocation] x y
set driver $net
$clock_pin disconnect
for {set i 0} {$i < 2} {incr i} {
  set buffer [odb::dbInst_create $block $master gate_case_clock_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver
  set driver [odb::dbNet_create $block gate_case_clock_net_$i]
  $driver setSigType CLOCK
  [$buffer findITerm Y] connect $driver
}
$clock_pin connect $driver
puts "gate case: 2 delay cells ahead of [$register getName]/CLK"
write_db $::env(RESULTS_DIR)/5_route_gate_port_case.odb
