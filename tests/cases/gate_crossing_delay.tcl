source $::env(SCRIPTS_DIR)/load.tcl

# A CROSSING PATH DELAYED AFTER ROUTING
# Four hold buffers after the first APB address register of the handshake, as
# a shift-mode hold repair could put them, which takes the core's read path
# into hs_rdata past its one-period bound in functional mode.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set start ""
foreach inst [$block getInsts] {
  if {[string match u_apb.hs_addr* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set start $inst
    break
  }
}
if {$start eq ""} {
  utl::error FLW 971 "gate case: no handshake address register"
}
set out ""
foreach iterm [$start getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set out $iterm
  }
}
set net [$out getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$start getLocation] x y
set driver $net
for {set i 0} {$i < 4} {incr i} {
  set buffer [odb::dbInst_create $block $master gate_case_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver
  set driver [odb::dbNet_create $block gate_case_net_$i]
  [$buffer findITerm Y] connect $driver
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver
}
puts "gate case: 4 hold buffers after [$start getName] into [llength $loads] loads"
write_db $::env(RESULTS_DIR)/5_route_gate_case.odb
