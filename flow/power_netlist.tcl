# STAGE NETLIST FOR THE POWER ESTIMATE
read_db $::env(POWER_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
