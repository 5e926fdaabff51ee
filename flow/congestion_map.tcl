# ----------------------------------------------------------------
# congestion_map.tcl    Global-route congestion of the routed-to-be
#                       database, dumped per routing cell
# ----------------------------------------------------------------

# Runs in the GUI build with an offscreen display, because only the GUI
# fills the congestion heat map. The global route is run again on the
# global-route database with the stage's own layers and adjustment.

set stage_input $::env(PNR_DIR)/4_groute.odb
source [file join [file dirname [info script]] settings.tcl]
read_db $stage_input
set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(PNR_DIR)/reports/4_groute_congestion.csv
exit
