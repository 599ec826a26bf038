foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
set block [ord::get_db_block]

set file [open $::env(METAL_ROUTE_LIST)]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# NETS HELD
# Every net outside the change, clock nets included, is made special wiring
# with its shapes as they are, so that the router treats it as fixed metal and
# cannot move it. Only the changed nets' wiring is kept from this session.
set held 0
set shapes 0
set routed {}
foreach net [$block getNets] {
  if {[$net getName] in $names} {
    if {[$net getWire] ne "NULL"} {
      error "metal: changed net [$net getName] still has its start wiring"
    }
    lappend routed $net
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring ($shapes shapes), [llength $routed] changed nets to route"
if {[llength $routed] != [llength $names]} {
  error "metal: [llength $names] nets listed, [llength $routed] found"
}

# ROUTING OF THE CHANGED NETS
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(METAL_DRC_REPORT) -verbose 1
set faults [check_wiring]
set antenna_faults [check_antennas -report_file $::env(METAL_ANTENNA_REPORT)]

set unrouted 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    puts "metal: changed net [$net getName] has no wire"
    incr unrouted
  }
}
set violations 0
if {[file exists $::env(METAL_DRC_REPORT)]} {
  set file [open $::env(METAL_DRC_REPORT)]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "metal: [llength $routed] changed nets routed, $unrouted without wire, $violations routing violations, $faults wiring faults, $antenna_faults antenna faults"
write_def $::env(METAL_DEF_OUT)
if {$unrouted > 0 || $violations > 0 || $faults > 0 || $antenna_faults > 0} {
  error "metal: the changed nets did not route clean"
}
