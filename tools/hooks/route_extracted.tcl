# laypnr repairs setup, hold and limits on extracted wires, routes what it
# changed and extracts again, and takes back a round that does worse.
repair_routed_timing {*}[setup_margin_option] -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]

# The router's own count of what is left after those rounds.
detailed_route -check_only -output_drc $::reports/route_drc_final.rpt
