set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(DEF)

# GLOBAL ROUTE
# The same layers and adjustment as the flow, so that the map shows the
# demand that the router saw.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE)].rpt

# VIEW
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width 1000 {*}$options $::env(IMAGE)
