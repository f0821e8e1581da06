source flow/settings.tcl
source flow/timing_reports.tcl
set build $::env(FIX_BUILD)
set reports $build/reports

# LAYOUT
# The edited design with the wiring of the fix spliced in. Every cell, fill
# and wire outside the fix is release 1.2's.
read_corner_libraries
read_views
read_def $build/fix_spliced.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_values

# CHECKS
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
check_antennas -report_file $reports/route_antenna.rpt
check_placement -verbose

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
