set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_x1 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP COLUMNS
# As many 50 um columns as fit with each 16 um landing inside the die, the
# array centred on the outline. VDD takes the westmost column.
set pitch $::env(BUMP_PITCH)
set landing $::env(BUMP_SIZE)
set columns [expr {int(floor(($die_w - $landing) / $pitch)) + 1}]
set first_column [expr {($die_w - ($columns - 1) * $pitch) / 2.0}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 to M7 pitches are the sized ones from the trial placement's drop map
# and stay as they are.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
# M8 straps are at the layer's maximum width of 2 um with the 1 um spacing that
# width needs. The offset is the first strap's centre above the core's edge, so
# that strap ends on the edge and keeps the die clearance of a wide strap.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.5 -starts_with POWER

# Three 2 um straps lie under each 16 um landing. VDD and VSS columns
# alternate, so a strap of one net repeats every two columns. Strap offsets
# count from the core's edge, and the columns from the die's.
set strap $::env(BUMP_STRAP_WIDTH)
set strap_gap $::env(BUMP_STRAP_GAP)
set bundle $::env(BUMP_STRAPS)
for {set index 0} {$index < $bundle} {incr index} {
  set offset [expr {$first_column - $core_x1 - ($bundle * $strap + ($bundle - 1) * $strap_gap) / 2.0 \
    + $index * ($strap + $strap_gap)}]
  add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$pitch - $strap}] \
    -pitch [expr {2 * $pitch}] -offset $offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via array puts V6 cuts 34 nm apart and the rule deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch fail the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The halo matches the row keep-out, so the followpin rails still reach the
# channel rows that stop 0.4 um from a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {0.4 1.0 0.4 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

puts [format "pdn: %d bump columns from x = %.3f at %.1f um, M9 bundle of %d straps of %.1f um" \
  $columns $first_column $pitch $bundle $strap]
