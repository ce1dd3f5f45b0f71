# per-layer routing congestion of a stage's DEF, from OpenROAD's global route at the flow's
# layers and adjustment (run in the GUI, whose heat map holds the data)
source $::env(SOURCE)/flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -allow_congestion
gui::dump_heatmap Routing $::env(OUT)_all.csv
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(OUT)_$layer.csv
}
exit
