source flow/top/setup.tcl

read_physical
read_lef $slice_lef
read_def $top_dir/global_route.def
set_routing_layers -signal M2-M7 -clock M6-M7

# PICTURE
# The estimate from the placed nets (RUDY) is drawn, over the cells. Routing
# congestion proper needs a global route in this session, which takes far longer
# here than in the layout tool; channels.rpt counts the wires of that route.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1

# The whole die is named, since the view has no size before it is first drawn.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.4 [file normalize $top_dir/congestion.png]
