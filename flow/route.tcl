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

# SPARE OUTPUT KEEP-OUTS
# A free spare's output has no net, so the router keeps nothing clear above
# it, and in crowded rows every M2 track over the pin can fill. One track
# over each free output is kept clear while the design routes and is freed
# after, so that a fix can drop a via onto the pin. The track is the one
# nearest the middle of the pin's tallest M1 shape that a via fits on.
set keepouts {}
if {$spare_output_keepout > 0} {
    set block [ord::get_db_block]
    set m2 [[ord::get_db_tech] findLayer M2]
    set track_ys [[$block findTrackGrid $m2] getGridY]
    set half_length [ord::microns_to_dbu $spare_output_keepout]
    set half_width [expr {[$m2 getWidth] / 2}]
    # A via's M1 part stands this far above and below the track.
    set via_reach [expr {[$m2 getWidth] / 2 + 2}]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName]] || [string match spare_g*_tie* [$inst getName]]} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] origin_x origin_y
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
            set tallest {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M1"} continue
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                    switch [$inst getOrient] {
                        R0 {}
                        MX { lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2 }
                        MY { lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2 }
                        R180 {
                            lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
                            lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
                        }
                        default { error "[$inst getName] has orientation [$inst getOrient]" }
                    }
                    if {![llength $tallest] || $y2 - $y1 > [lindex $tallest 3] - [lindex $tallest 1]} {
                        set tallest [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
                            [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
                    }
                }
            }
            if {![llength $tallest]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] has no M1 shape"
            }
            lassign $tallest x1 y1 x2 y2
            set middle [expr {($y1 + $y2) / 2}]
            set track ""
            foreach y $track_ys {
                if {$y - $via_reach < $y1 || $y + $via_reach > $y2} continue
                if {$track eq "" || abs($y - $middle) < abs($track - $middle)} { set track $y }
            }
            if {$track eq ""} {
                error "[$inst getName]/[[$iterm getMTerm] getName] has no M2 track across its pin"
            }
            set x [expr {($x1 + $x2) / 2}]
            lappend keepouts [odb::dbObstruction_create $block $m2 [expr {$x - $half_length}] \
                [expr {$track - $half_width}] [expr {$x + $half_length}] [expr {$track + $half_width}]]
        }
    }
    puts "route: [llength $keepouts] spare output keep-outs on M2"
}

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

# The spare output keep-outs are lifted.
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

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
