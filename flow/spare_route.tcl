foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_DEF_IN)
set block [ord::get_db_block]
set pattern $::env(SPARE_TIE_NETS)

# RELEASED NETS HELD
# The router moves neighbours and rips up wires on the former filler sites,
# whatever their wire type or dont_touch. Each released net is therefore made
# special wiring with its shapes as they are, which the router treats as fixed
# metal. Only the tie nets' wiring is kept from this session: it is spliced
# into the patched DEF afterwards.
set held 0
set shapes 0
set ties {}
foreach net [$block getNets] {
  if {[string match $pattern [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "spare: tie net [$net getName] is routed already"
    }
    lappend ties $net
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
puts "spare: $held released nets held as special wiring ($shapes shapes), [llength $ties] tie nets to route"
if {[llength $ties] == 0} {
  error "spare: no tie nets match $pattern"
}

# ROUTING OF THE TIE NETS
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(SPARE_DRC_REPORT) -verbose 1
set faults [check_wiring]

# Every tie net must now have wire; one that has none is reported.
set unrouted 0
foreach net $ties {
  if {[$net getWire] eq "NULL"} {
    puts "spare: tie net [$net getName] has no wire"
    incr unrouted
  }
}
set violations 0
if {[file exists $::env(SPARE_DRC_REPORT)]} {
  set file [open $::env(SPARE_DRC_REPORT)]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "spare: [llength $ties] tie nets routed, $unrouted without wire, $violations routing violations, $faults wiring faults"
write_def $::env(SPARE_DEF_OUT)
if {$unrouted > 0 || $violations > 0 || $faults > 0} {
  error "spare: the tie nets did not route clean"
}
