set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(DEF)

# VIEW
# Supply straps and upper metal hide the cells, so only cells, macros and
# pins are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Instances/Physical/* false}
save_image -width 1000 {*}$options $::env(IMAGE)
