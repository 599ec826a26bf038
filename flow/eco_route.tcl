source $::env(SCRIPTS_DIR)/load.tcl

# REPAIRED DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set block [ord::get_db_block]

# CHANGED NETS
# A net is routed again when one of its cells is new, resized or moved, when a
# cell that it served was taken out, or when a pin of an unchanged cell moved
# to another net.
set base [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco_base.txt]
while {[gets $file line] >= 0} {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $file

set touched [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $base $name]} {
    lassign [dict get $base $name] master x y nets
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      set now {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend now [[$iterm getNet] getName]
        }
      }
      foreach before $nets after $now {
        if {$before ne $after} {
          foreach net_name [list $before $after] {
            if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} {
              dict set touched $net_name 1
            }
          }
        }
      }
      continue
    }
  }
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name entry} $base {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name [lindex $entry 3] {
      if {[$block findNet $net_name] ne "NULL"} {
        dict set touched $net_name 1
      }
    }
  }
}

# A functional ECO leaves the nets that it changed without wires.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

puts "eco: $cells cells new, resized or moved, $removed removed, [dict size $touched] nets to route again, $unrouted without wires"

set status $::env(RESULTS_DIR)/5_4_eco_status.txt
if {$cells == 0 && $removed == 0 && $unrouted == 0} {
  set out [open $status w]
  puts $out "no change"
  close $out
  puts "eco: no change"
  exit
}

# ROUTING
# The touched nets lose their wires. Global routing gives every net a guide,
# and detailed routing keeps the sound wires and routes the rest.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

set out [open $status w]
puts $out "$cells cells, $removed removed, [dict size $touched] nets routed again"
close $out
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
