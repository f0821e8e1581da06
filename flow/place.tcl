source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_libraries
read_db $build/scan_swap.odb
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

write_db $build/place_global.odb
