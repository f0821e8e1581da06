source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_libraries
read_db $build/scan_stitch.odb
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# LEGALIZE
detailed_placement

# REPAIR
# Hold waits for the clock tree, so only slew, load, fanout and setup are
# repaired here, all at SS.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Setup repair takes out buffers, a port buffer among them now and then, and
# a port must not meet logic directly. Such a port gets a buffer again.
if {$port_buffer_cell ne ""} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_name $source]
        }
    }
    set index 0
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] in $clock_ports} continue
        set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {![llength $loads]} continue
        set buffered 0
        foreach load $loads {
            if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell $port_buffer_cell \
                -buffer_name port_buffer_$index -net_name port_buffer_${index}_net
            set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
            incr index
        }
    }
    puts "port buffers put back: $index"
}
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Every endpoint must be timed and every register clocked.
check_setup -unconstrained_endpoints -no_clock -generated_clocks -verbose > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "unconstrained endpoints or unclocked registers, see place_check_setup.rpt"
}

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_setup_ends.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -max -digits 1 >> $reports/place_summary.rpt

# Worst and total negative slack by the clock that captures each endpoint.
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "(none)" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![info exists wns($name)]} {
        set wns($name) $slack
        set tns($name) 0.0
        set failing($name) 0
    }
    set wns($name) [expr {min($wns($name), $slack)}]
    if {$slack < 0} {
        set tns($name) [expr {$tns($name) + $slack}]
        incr failing($name)
    }
}
set summary [open $reports/place_clocks.rpt w]
puts $summary [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
foreach name [lsort [array names wns]] {
    puts $summary [format "%-10s %10.1f %12.1f %8d" $name $wns($name) $tns($name) $failing($name)]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area >> $reports/place_summary.rpt

# Vt mix, taps aside
set flavours [dict create L 0 R 0 SL 0]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
    dict incr flavours $flavour
    incr counted
}
set summary [open $reports/place_summary.rpt a]
dict for {flavour count} $flavours {
    puts $summary [format "%-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}
close $summary
report_cell_usage > $reports/place_cells.rpt

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
