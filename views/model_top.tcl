set mode $::env(MODEL_MODE)

# ABSTRACT
foreach lef $::env(MODEL_LEFS) {
  read_lef $lef
}
set master [[ord::get_db] findMaster ale_top]
if {$master eq "NULL"} {
  error "no macro ale_top in $::env(MODEL_LEFS)"
}

# TOP NETLIST
# Every pin of the abstract becomes a top port of the same name and width.
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit {}
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  dict lappend widths $name {*}$bit
}
set netlist [open $::env(MODEL_TOP_NETLIST) w]
puts $netlist "module model_top ([join [dict keys $widths] {, }]);"
dict for {name bits} $widths {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $netlist "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
puts $netlist "  ale_top u_ale ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_TOP_NETLIST)
link_design model_top

# CLOCK INSERTION OF THE MODEL
# The model's clock tree arcs give the block's insertion at zero input slew.
# The top's registers on the port paths are clocked at that arrival, as the
# port budgets ask, so every budget is moved by it.
proc model_insertion {lib_file port} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $port"
  }
  set end [string first "\n    pin(" $text $start+1]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set insertion {}
  foreach side {max min} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $block -> value]} {
      error "$lib_file has no $side clock tree arc on $port"
    }
    dict set insertion $side $value
  }
  return $insertion
}

# TOP CONSTRAINTS
# The block's resolved SDC of the mode is carried to the top. Port delays lose
# their reference register inside the block and take the model's insertion
# instead. The bounds that ignore clock latency (resets and crossings) are cut
# by the capture clock's largest insertion, because the model's check at the
# pin already counts that insertion in the block's favour.
set channel [open $::env(MODEL_BLOCK_SDC)]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text " " text
set commands [split $text \n]

set insertion {}
foreach command $commands {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $command -> clock port]} {
    dict set insertion $clock [model_insertion $::env(MODEL_LIB) $port]
  }
}
set port_clocks {}
foreach command $commands {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $command -> clock port]} {
    dict set port_clocks $port $clock
  }
}

set delay_pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (?:-(max|min) )?(.*)-reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*\])$}
set sdc [open $::env(MODEL_TOP_SDC) w]
dict for {clock sides} $insertion {
  puts $sdc "# $clock insertion in the model: [dict get $sides min] to [dict get $sides max] ps"
}
foreach command $commands {
  if {[regexp {^\s*(#|$)} $command] || [regexp {^(current_design|set_driving_cell)} $command]} {
    continue
  }
  if {[regexp {^set_timing_derate .*get_lib_cells} $command]} {
    continue
  }
  if {$mode eq "func" && [regexp {^set_case_analysis} $command]} {
    continue
  }
  if {[string match "*-reference_pin*" $command]} {
    if {![regexp $delay_pattern $command -> verb value clock side options ports]} {
      error "cannot carry to the top: $command"
    }
    # A delay for both sides splits, since each side takes its own insertion.
    set sides [expr {$side eq "" ? {max min} : $side}]
    set options [string map {"-add_delay " ""} $options]
    set command {}
    foreach side $sides {
      set shift [dict get $insertion $clock $side]
      set moved [expr {$verb eq "set_input_delay" ? $value + $shift : $value - $shift}]
      lappend command "$verb [format %.2f $moved] -clock \[get_clocks {$clock}\] -$side -add_delay $options$ports"
    }
    set command [join $command \n]
  } elseif {[regexp {^set_max_delay -ignore_clock_latency (.*) (\S+)$} $command -> options value]} {
    if {[regexp {\-to \[get_clocks \{(\S+)\}\]} $options -> clock]} {
      set command "set_max_delay [format %.2f [expr {$value - [dict get $insertion $clock max]}]] -ignore_clock_latency $options"
    } else {
      # A bound from several ports splits, since each port's own clock captures it.
      set ports [regexp -all -inline {get_ports \{\S+\}} $options]
      if {![regexp {^-from \[(list )?\[?get_ports} $options] || [regexp {\-(to|through) } $options]} {
        error "cannot carry to the top: $command"
      }
      set command {}
      foreach port [lmap word $ports { lindex $word 1 }] {
        if {![dict exists $port_clocks $port]} {
          error "no input delay gives a clock to $port"
        }
        set bound [expr {$value - [dict get $insertion [dict get $port_clocks $port] max]}]
        lappend command "set_max_delay [format %.2f $bound] -ignore_clock_latency -from \[get_ports {$port}\]"
      }
      set command [join $command \n]
    }
  }
  puts $sdc $command
}
close $sdc
read_sdc $::env(MODEL_TOP_SDC)

source [file join [file dirname [info script]] model_ports.tcl]
write_port_figures $::env(MODEL_FIGURES)
puts "model: top figures in $::env(MODEL_FIGURES)"
