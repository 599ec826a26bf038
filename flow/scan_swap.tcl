set db [ord::get_db]
set block [ord::get_db_block]

proc kept_out {name} {
  foreach pattern $::env(SCAN_KEEP_OUT) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN ENABLE NET
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 911 "scan_en has no net in the netlist"
}

# SWAP
# SDFH has QN only, like the DFFHQN flops that synthesis leaves, so D, CLK and
# QN move across unchanged and every chain inverts once per flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(SL|L|R)$} $master_name -> edge drive vt]} {
    utl::error FLW 912 "[$inst getName] is a $master_name, which has no QN scan twin"
  }
  set name [$inst getName]
  if {[kept_out $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 913 "no SDF${edge}x1_ASAP7_75t_$vt in the libraries"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops to scan flops, $kept reset synchronizer flops left as they are"
