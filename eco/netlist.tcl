source $::env(SCRIPTS_DIR)/load.tcl

# RELEASED LAYOUT
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# RELEASED CELLS
# The repair stage keeps every cell of this list as it is.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

set released [dict create]
set out [open $::env(RESULTS_DIR)/5_4_eco_released.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set released [$inst getName] [signal_nets $inst]
  puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [signal_nets $inst]]
}
close $out
remove_fillers

# REGISTERS BY NAME
# Registers are found by their RTL name, without the escapes and the suffix
# that synthesis appends.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]] || [string match "DFF*" [[$inst getMaster] getName]]} {
    set name [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output {name} {
  return [pin_net [register $name] QN]
}

# NEW CELLS AND NETS
set added_cells 0

proc cell {name master near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  incr ::added_cells
  return $inst
}

proc wire {name} {
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# A gate's output net takes its name with "_out", because a netlist keeps
# instances and nets in one name space.
proc gate {name master near pins} {
  set inst [cell $name $master $near]
  set net [wire ${name}_out]
  connect $inst [list {*}$pins Y $net]
  return $net
}

# Loads that compute something, so scan inputs stay where they are.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc buffered_port {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set flop_master SDFHx1_ASAP7_75t_R
set reset [output u_core_rst.stage2_n]   ;# high in reset

# EAST PORT TAPS
# Each corrected bit is taken from its port register's output through a cell
# of its own, so the port's load and clock-to-output stay as released. The tap
# gives the complement of the port, as the raw codes arrive.
set taps [dict create]
set port_registers [dict create]
set east_ports {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend east_ports "cor_data\[$bit\]"
}
lappend east_ports cor_valid
foreach port $east_ports {
  set net [[$block findBTerm $port] getNet]
  set inverted 0
  while 1 {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      error "eco: no register behind $port"
    }
    set master [[$source getMaster] getName]
    if {[string match "SDF*" $master]} {
      dict set port_registers [$source getName] 1
      break
    }
    if {[string match "INV*" $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "BUF*" $master] && ![string match "HB*" $master]} {
      error "eco: $port passes $master before its register"
    }
    set net [pin_net $source A]
  }
  set name eco1_tap_[regsub -all {[^a-z0-9]+} $port _]
  set master [expr {$inverted ? "BUFx2_ASAP7_75t_R" : "INVx2_ASAP7_75t_R"}]
  dict set taps $port [gate [string trimright $name _] $master $source [list A $net]]
}

# CAPTURE SOURCE
# The source flop loads CTRL.CAP_SRC when an arm is accepted. It and the trigger
# delay line run on a free clock leaf that feeds no port register, because the
# port registers' insertion is 1 ps inside its target.
set armed [register u_capture.armed]
set capture_arm [gate eco1_capture_arm INVx1_ASAP7_75t_R $armed [list A [output u_regs.cap_arm]]]
set accept_n [gate eco1_arm_accept_n NAND3xp33_ASAP7_75t_R $armed \
  [list A $capture_arm B [output u_capture.armed] C [output u_capture.running]]]
set accept [gate eco1_arm_accept INVx1_ASAP7_75t_R $armed [list A $accept_n]]

set free_leaf NULL
set leaf_distance 1e12
foreach name [dict keys $registers u_capture.*] {
  set clock [pin_net [register $name] CLK]
  if {![string match "*clock_trunk*" [$clock getName]]} {
    continue
  }
  set feeds_port 0
  foreach iterm [$clock getITerms] {
    set sink [[$iterm getInst] getName]
    if {[string match "u_ingest.in_*" $sink] || [dict exists $port_registers $sink]} {
      set feeds_port 1
    }
  }
  lassign [[register $name] getLocation] x y
  lassign [$armed getLocation] ax ay
  set distance [expr {abs($x - $ax) + abs($y - $ay)}]
  if {!$feeds_port && $distance < $leaf_distance} {
    set free_leaf $clock
    set leaf_distance $distance
  }
}
if {$free_leaf eq "NULL"} {
  error "eco: no free clock leaf without a port register near the capture control"
}
puts "eco: source flop and trigger delay on [$free_leaf getName]"

set new_flops {}
set source_flop [cell {u_capture.use_y$_SDFFE_PP0P_} $flop_master $armed]
lappend new_flops $source_flop
set source_n [wire eco1_use_y_n]
connect $source_flop [list CLK $free_leaf QN $source_n]
set hold_n [gate eco1_use_y_next_n AO22x1_ASAP7_75t_R $armed \
  [list A1 $accept A2 [wire eco1_cap_src_n] B1 $accept_n B2 $source_n]]
set cap_src_n [$block findNet eco1_cap_src_n]
connect $source_flop [list D [gate eco1_use_y_next NOR2xp33_ASAP7_75t_R $armed [list A $reset B $hold_n]]]
set source [gate eco1_use_y INVx3_ASAP7_75t_R $armed [list A $source_n]]

# TRIGGER DELAY
# Ten stages from S2 to S12, cleared by the core reset.
set trigger [register u_ingest.cap_trig_q]
set trigger_n [pin_net $trigger QN]
set trigger_loads [functional_loads $trigger_n]
set previous $trigger_n
for {set stage 0} {$stage < 10} {incr stage} {
  set flop [cell "u_capture.trig_delay\\\[$stage\\\]\$_SDFF_PP0_" $flop_master $armed]
  lappend new_flops $flop
  set next [gate eco1_trig_delay_next_$stage NOR2xp33_ASAP7_75t_R $armed [list A $reset B $previous]]
  set previous [wire eco1_trig_delay_n_$stage]
  connect $flop [list CLK $free_leaf D $next QN $previous]
}

# STREAM SELECT
# Each select gives the complement of the chosen stream, as the register
# outputs that it replaces did. The valid and trigger selects sit on the path
# that decides a capture write, so they take the stronger cell.
proc select {name near raw_n corrected_n {source_n {}} {source {}} {master AO22x1_ASAP7_75t_R}} {
  if {$source_n eq {}} {
    set source_n $::source_n
    set source $::source
  }
  return [gate $name $master $near [list A1 $raw_n A2 $source_n B1 $corrected_n B2 $source]]
}

set valid_n [output u_ingest.cap_valid_q]
set loads [functional_loads $valid_n]
move_loads $loads [select eco1_valid_select [register u_ingest.cap_valid_q] $valid_n [dict get $taps cor_valid] \
  {} {} AO22x2_ASAP7_75t_R]
move_loads $trigger_loads [select eco1_trig_select $trigger $trigger_n $previous {} {} AO22x2_ASAP7_75t_R]

# The 64 data selects take the source through a buffer pair for each lane,
# placed beside that lane's write register bits.
set lane_source {}
set lane_source_n {}
for {set lane 0} {$lane < 4} {incr lane} {
  set near [register "u_capture.mem_codes\[[expr {$lane * 12 + 6}]\]"]
  lappend lane_source [gate eco1_use_y_lane_$lane BUFx4_ASAP7_75t_R $near [list A $source]]
  lappend lane_source_n [gate eco1_use_y_n_lane_$lane BUFx4_ASAP7_75t_R $near [list A $source_n]]
}

# WRITE REGISTER, LOW BITS
# The 48 code bits of the write register take the select on their inputs.
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set code [register "u_ingest.cap_data_q\[[expr {$lane * 12 + $bit}]\]"]
    set code_n [pin_net $code QN]
    set loads [functional_loads $code_n]
    set corrected_n [dict get $taps "cor_data\[[expr {$lane * 16 + $bit}]\]"]
    move_loads $loads [select eco1_code_select_[expr {$lane * 12 + $bit}] [[lindex $loads 0] getInst] $code_n $corrected_n \
      [lindex $lane_source_n $lane] [lindex $lane_source $lane]]
  }
}

# WRITE REGISTER, HIGH BITS
# Bits 15:12 of each lane had the sign bit's register behind them. They get
# registers of their own behind the same clock gate and load enable, and the
# macros' write data pins move to them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "eco: found [llength $macros] capture macros"
}
for {set lane 0} {$lane < 4} {incr lane} {
  set sign [register "u_capture.mem_codes\[[expr {$lane * 12 + 11}]\]"]
  set enable [[pin_net $sign D] getITerms]
  set enable_gate NULL
  foreach iterm $enable {
    if {[$iterm isOutputSignal]} {
      set enable_gate [$iterm getInst]
    }
  }
  if {[[$enable_gate getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
    error "eco: the load enable of [$sign getName] is no AO32 cell"
  }
  set hold_enable [pin_net $enable_gate A1]
  set load_enable [pin_net $enable_gate B2]
  set sign_n [output "u_ingest.cap_data_q\[[expr {$lane * 12 + 11}]\]"]
  for {set bit 0} {$bit < 4} {incr bit} {
    set index [expr {$lane * 4 + $bit}]
    set port "cor_data\[[expr {$lane * 16 + 12 + $bit}]\]"
    set value [gate eco1_upper_select_$index AOI22xp5_ASAP7_75t_R $sign \
      [list A1 $sign_n A2 [lindex $lane_source_n $lane] B1 [dict get $taps $port] B2 [lindex $lane_source $lane]]]
    set flop [cell "u_capture.mem_upper\\\[$index\\\]\$_DFFE_PP_" $flop_master $sign]
    lappend new_flops $flop
    set upper_n [wire eco1_upper_n_$index]
    connect $flop [list CLK [pin_net $sign CLK] QN $upper_n]
    set upper [gate eco1_upper_$index INVx4_ASAP7_75t_R $sign [list A $upper_n]]
    connect $flop [list D [gate eco1_upper_next_$index AO22x1_ASAP7_75t_R $sign \
      [list A1 $hold_enable A2 $upper B1 $value B2 $load_enable]]]
    foreach macro $macros {
      connect $macro [list "wd_in\[[expr {$lane * 16 + 12 + $bit}]\]" $upper]
    }
  }
}

# REGISTER FILE
# CTRL.CAP_SRC is written and read like the other CTRL bits. The accepted
# access to CTRL is decoded from the handshake registers.
set control [register {u_regs.ctrl[3]}]
set inverted [dict create]
foreach name {u_core_rst.stage2_n u_regs.armed u_regs.u_req_sync.stage2 {u_apb.hs_addr[4]} u_apb.hs_write} {
  dict set inverted $name [gate eco1_[regsub -all {[^a-z0-9]+} $name _] INVx1_ASAP7_75t_R $control \
    [list A [output $name]]]
}
set access_state [gate eco1_ctrl_access_state AND4x1_ASAP7_75t_R $control \
  [list A [dict get $inverted u_core_rst.stage2_n] B [output {u_regs.state[0]}] C [output {u_regs.state[1]}] \
  D [dict get $inverted u_regs.armed]]]
set access_low [gate eco1_ctrl_address_low AND4x1_ASAP7_75t_R $control \
  [list A [dict get $inverted u_regs.u_req_sync.stage2] B [dict get $inverted {u_apb.hs_addr[4]}] \
  C [output {u_apb.hs_addr[2]}] D [output {u_apb.hs_addr[3]}]]]
set access_mid [gate eco1_ctrl_address_mid AND4x1_ASAP7_75t_R $control \
  [list A [output {u_apb.hs_addr[5]}] B [output {u_apb.hs_addr[6]}] C [output {u_apb.hs_addr[7]}] \
  D [output {u_apb.hs_addr[8]}]]]
set access_high [gate eco1_ctrl_address_high AND3x1_ASAP7_75t_R $control \
  [list A [output {u_apb.hs_addr[9]}] B [output {u_apb.hs_addr[10]}] C [output {u_apb.hs_addr[11]}]]]
set access [gate eco1_ctrl_access AND4x1_ASAP7_75t_R $control \
  [list A $access_state B $access_low C $access_mid D $access_high]]
set write [gate eco1_ctrl_write AND2x2_ASAP7_75t_R $control [list A $access B [dict get $inverted u_apb.hs_write]]]
set write_n [gate eco1_ctrl_write_n NAND2xp5_ASAP7_75t_R $control [list A $access B [dict get $inverted u_apb.hs_write]]]

set cap_src [cell {u_regs.ctrl\[4\]$_SDFFE_PP0P_} $flop_master $control]
lappend new_flops $cap_src
connect $cap_src [list CLK [pin_net $control CLK] QN $cap_src_n]
set next_n [gate eco1_cap_src_next_n AO22x1_ASAP7_75t_R $control \
  [list A1 $write A2 [output {u_apb.hs_wdata[4]}] B1 $write_n B2 $cap_src_n]]
connect $cap_src [list D [gate eco1_cap_src_next NOR2xp33_ASAP7_75t_R $control [list A $reset B $next_n]]]

set answer [register {u_regs.hs_rdata[4]}]
set cap_src_value [gate eco1_cap_src INVx1_ASAP7_75t_R $control [list A $cap_src_n]]
set read [gate eco1_ctrl_read AND3x1_ASAP7_75t_R $answer \
  [list A $access B [output u_apb.hs_write] C $cap_src_value]]
connect $answer [list D [gate eco1_ctrl_answer OR2x2_ASAP7_75t_R $answer [list A [pin_net $answer D] B $read]]]

# IDENTIFICATION
# ID changes from 0x414C4501 to 0x414C4502 in bits 1 and 0 of the local read.
set read_data [register {u_apb.apb_prdata[0]}]
set apb_reset [gate eco1_apb_reset_n INVx1_ASAP7_75t_R $read_data [list A [output u_apb_rst.stage2_n]]]
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address [buffered_port "apb_paddr\[$bit\]"]
}
set zero_low [gate eco1_id_zero_low NOR4xp25_ASAP7_75t_R $read_data [list A [lindex $address 0] \
  B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]
set zero_mid [gate eco1_id_zero_mid NOR4xp25_ASAP7_75t_R $read_data [list A [lindex $address 4] \
  B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]]]
set zero_high [gate eco1_id_zero_high NOR2xp33_ASAP7_75t_R $read_data [list A [lindex $address 8] \
  B [lindex $address 9]]]
set start [gate eco1_id_start AND4x1_ASAP7_75t_R $read_data [list A $apb_reset B [buffered_port apb_psel] \
  C [output u_apb.apb_pready] D [output {u_apb.state[0]}]]]
set id_read [gate eco1_id_read AND4x1_ASAP7_75t_R $read_data [list A [output {u_apb.state[1]}] B $zero_low \
  C $zero_mid D $zero_high]]
set id_read_n [gate eco1_id_read_n NAND2xp5_ASAP7_75t_R $read_data [list A $start B $id_read]]
set id_read [gate eco1_id_word INVx1_ASAP7_75t_R $read_data [list A $id_read_n]]

set bit_one [register {u_apb.apb_prdata[1]}]
connect $bit_one [list D [gate eco1_id_bit_one OR2x2_ASAP7_75t_R $bit_one [list A [pin_net $bit_one D] B $id_read]]]
connect $read_data [list D [gate eco1_id_bit_zero AND2x2_ASAP7_75t_R $read_data [list A [pin_net $read_data D] B $id_read_n]]]

# SCAN
# Each new flop enters a chain between two neighbouring flops of the core
# clock, where it adds the least scan wire, so that no long scan wire loads a
# register output. At most eight new flops go into one chain, which keeps the
# chains within 2% of each other.
set chains {}
set file [open $::env(ECO_CHAINS_IN)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] chain position kind name clock
  while {[llength $chains] <= $chain} {
    lappend chains {}
  }
  lset chains $chain [concat [lindex $chains $chain] [list [list $kind $name $clock]]]
}
close $file

set added_to [lrepeat [llength $chains] 0]
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set best {}
  set best_distance 1e12
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $added_to $chain] >= 8} {
      continue
    }
    set members [lindex $chains $chain]
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      lassign [lindex $members $position] kind name clock
      lassign [lindex $members [expr {$position + 1}]] next_kind next_name next_clock
      if {$kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || $next_clock ne "clk"} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      lassign [[$block findInst $next_name] getLocation] nx ny
      set distance [expr {abs($x - $fx) + abs($y - $fy) + abs($nx - $fx) + abs($ny - $fy) - abs($nx - $x) - abs($ny - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $position]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position
  set members [lindex $chains $chain]
  set next [$block findInst [lindex [lindex $members [expr {$position + 1}]] 1]]
  connect $flop [list SI [pin_net $next SI] SE [pin_net $next SE]]
  connect $next [list SI [pin_net $flop QN]]
  lset chains $chain [linsert $members [expr {$position + 1}] [list flop [$flop getName] clk]]
  lset added_to $chain [expr {[lindex $added_to $chain] + 1}]
}
set out [open $::env(ECO_CHAINS_OUT) w]
puts $out $header
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach member [lindex $chains $chain] {
    puts $out [join [list $chain $position {*}$member] " "]
    incr position
  }
}
close $out
puts "eco: new flops per chain: $added_to"

# PLACEMENT
# The released cells are locked, so that legalisation moves only the new ones
# into free rows beside their loads.
set locked {}
foreach inst [$block getInsts] {
  if {![string match "eco1_*" [$inst getName]] && [lsearch -exact $new_flops $inst] < 0} {
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
global_connect
check_placement

# WIRES OF CHANGED NETS
# A net that gained or lost a pin keeps no wires, so that extraction estimates
# it until the routing session routes it again.
set changed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  set nets [signal_nets $inst]
  if {![dict exists $released $name]} {
    foreach net $nets {
      dict set changed $net 1
    }
  } else {
    foreach before [dict get $released $name] after $nets {
      if {$before ne $after} {
        foreach net [list $before $after] {
          if {$net ne ""} {
            dict set changed $net 1
          }
        }
      }
    }
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets changed"
puts "eco: $added_cells cells added, [llength $new_flops] of them flops"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
