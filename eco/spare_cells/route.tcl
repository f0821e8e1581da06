source flow/settings.tcl
source flow/timing_reports.tcl
set build $::env(SPARE_BUILD)
set reports $build/reports

read_corner_libraries
read_db $build/spare_tied.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $repair_dont_use
source_hooks route

# DETAILED ROUTE
# Nets that the edit touched have guides and no wires. The router keeps the
# wires of the others where it can.
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
check_antennas -report_file $reports/route_antenna.rpt

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_masters $build/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_slack_table $reports/route_slack.rpt
report_clock_table $reports/route_clocks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_wire_length -detailed_route -summary > $reports/route_wires.rpt
report_design_area > $reports/route_area.rpt
report_cell_usage > $reports/route_cells.rpt
