# Global routing

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
load_stage place
set block [ord::get_db_block]
set stage_dir $flow_build/global_route
file mkdir $stage_dir

# Routing layers and capacity
# Metal1 carries the rails and most cell pins, so little of it is left to the global router.
# TopMetal2 belongs to the chip grid.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_macro_extension 2

# Route
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Dump the congestion map
gui::dump_heatmap Routing $stage_dir/congestion.csv

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_stage_timing global_route
report_utilization global_route
