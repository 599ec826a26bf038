set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CHANGED NETS
# Every net that the change routed, drawn highlighted in an area around all of
# their pins, with the cells on the new nets in a second colour.
set names {}
set file [open $::env(NETS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind in {rerouted new} && ![string match spare_*_tie $name]} {
    lappend names $name
  }
}
close $file
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  gui::select Net $name "" "" 0 0
  if {[string match metal_* $name]} {
    foreach iterm [$net getITerms] {
      gui::select Inst [[$iterm getInst] getName] "" "" 1 0
    }
  }
}
set margin [expr {4.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]
puts "picture: [llength $names] nets in the area [join [lmap value $area {format %.1f $value}] { }] um"

# VIEW
set options {}
foreach layer {M6 M7 M8 M9 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Power Ground Signal Clock} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -area $area -width 900 {*}$options $::env(IMAGE)
exit
