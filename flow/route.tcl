source flow/settings.tcl
source flow/timing_reports.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_corner_libraries
read_db $build/cts.odb
set ::clock_tree_built 1
if {!$budgets_on_wires} {
    read_constraints $::env(SDC_FILE) $port_budget_guard
}
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $repair_dont_use
source_hooks route

# GLOBAL ROUTE
# The run stops here on overflow: its cause lies in the floorplan or the
# placement, and no later step mends it.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
report_wire_length -global_route -summary > $reports/route_global_wires.rpt

# REPAIR ON GLOBAL ROUTES
# Wires are now known to the gcell, so setup and hold are checked once more
# at every corner. The cells that move are routed again incrementally.
estimate_parasitics -global_routing
if {$budgets_on_wires} {
    read_constraints $::env(SDC_FILE) $port_budget_guard
}
report_slack_table $reports/route_global_slack.rpt
global_route -start_incremental
repair_design
repair_timing -setup {*}[setup_margin_option]
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_slack_table $reports/route_global_repaired.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. Violations would be mended with metal bridges, since the
# kit has no diode cell.
set antennas [check_antennas -report_file $reports/route_antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# Long wires came out up to 10 ps faster than their global routes, which
# left the scan input of one chain at 0.4 ps of hold at FF. Where the tool
# can repair on extracted wires and route the changes, its hook does so.
source_hooks route_extracted
check_antennas -report_file $reports/route_antenna.rpt

# FILL
# Every gap in the rows gets a filler cell. Taps stay where the floorplan put
# them.
filler_placement $filler_masters
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
# The database and DEF are written before the last extraction, which in
# OpenROAD drops the router's patches.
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
if {$budgets_on_wires} {
    report_budget_references $reports/route_references.rpt
}
report_design_area > $reports/route_area.rpt
report_cell_usage > $reports/route_cells.rpt
