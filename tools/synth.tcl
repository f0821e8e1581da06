# SETTINGS FROM MAKE
set top $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(BUILD_DIR)/reports
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 8

# LIBRARIES
# LVT comes first, so that flops and clock cells are LVT; the macros come last.
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous
# reset, so every register must map to a DFFHQN or DFFLQN that the flow can swap.
set_dont_use {
    *DFFHQx4* *DFFLQx4* *DFFASRHQN* SDF* DHL* DLL*
    DFF*_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
}

# SOURCES
read_rtl -top $top -parameter MATCH_UNITS=$::env(MATCH_UNITS) {*}$::env(RTL_FILES)

# STRUCTURE
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# BUILD
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)
# The stages and hints guide the equivalence check of the placed netlist.
synthesize -stages $::env(BUILD_DIR)/stages
write_hints $::env(BUILD_DIR)/hints

# RESULTS
write_netlist -flat -paths $netlist
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_estimate -path_count 20 > $reports/synth_paths.rpt

# CELLS BY UNIT
# Kept modules are parted by a slash in the names. Generate indices are folded,
# so that the report has one line for each unit and not for each copy.
array set cells {}
array set macros {}
array set area {}
foreach cell [get_cells *] {
    set unit [join [lrange [split [get_full_name $cell] /] 0 end-1] /]
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    if {$unit eq ""} { set unit "(top)" }
    foreach table {cells macros area} { if {![info exists ${table}($unit)]} { set ${table}($unit) 0 } }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
    } else {
        incr cells($unit)
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }
}
set report [open $reports/synth_units.rpt w]
puts $report [format "%-56s %8s %7s %10s" path cells macros area_um2]
set total_cells 0
set total_macros 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
    puts $report [format "%-56s %8d %7d %10.1f" $unit $cells($unit) $macros($unit) $area($unit)]
    incr total_cells $cells($unit)
    incr total_macros $macros($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-56s %8d %7d %10.1f" total $total_cells $total_macros $total_area]
close $report
