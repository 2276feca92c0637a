source flow/load.tcl
set ::clock_tree_built 1
load_design $::env(IN_ODB)

# GLOBAL ROUTE
# The database keeps no congestion map, so the partition's global route is run again with the settings of
# its stage, which gives the same routes.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [congestion_report [file rootname $::env(PICTURE)].rpt]

# CONGESTION PICTURE
# The heat map is filled only in a session with the GUI (openroad -gui).
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::fit
set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.1 \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  $::env(PICTURE)
