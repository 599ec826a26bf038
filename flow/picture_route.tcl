set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(DEF)

# VIEW
# Signal and clock wires are drawn over the cells. Supply straps and the two
# supply-only layers are left out, since they cover everything below them.
set options {}
foreach layer {M8 M9 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 1000 {*}$options $::env(IMAGE)
