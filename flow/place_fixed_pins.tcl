# FIRST PLACEMENT WITH FIXED PINS
# With every pin fixed before placement, the stock step leaves the cells where
# guides.tcl seeded them. They are spread here as the pins allow, as the first
# placement does where pins are placed after it, and the scan chains are then
# stitched by location as in every flow.
if {[all_pins_placed]} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
