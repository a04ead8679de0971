# Global-route congestion heat map

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Route again with the flow's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0
global_route -congestion_iterations 50 -verbose

# Write the heat map of every gcell
# The heat map fills only with the GUI running, so run this under -gui.
gui::set_heatmap Routing LogScale 0
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(PICTURE_CSV)
exit
