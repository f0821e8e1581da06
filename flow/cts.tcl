source flow/settings.tcl
source flow/timing_reports.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_corner_libraries
read_db $::env(CTS_START)
read_constraints $::env(SDC_FILE) $port_budget_guard
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $repair_dont_use
unset_dont_use [concat $clock_buffers $sram_clock_buffer $hclk_delay_buffer]
source_hooks cts
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers that read and write them. Their clock pins are taken
# off now and joined to the registers' tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm $sram_clock_pin] disconnect
        lappend srams $inst
    }
}

# CLOCK TREES
# The root muxes take SLVT like the tree buffers, since every sink waits
# for them.
foreach inst [$block getInsts] {
    if {[string match {*_clock_mux.u_cell} [$inst getName]]} {
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL fast
        $inst swapMaster [[ord::get_db] findMaster $fast]
    }
}
set_wire_rc -clock -layer $clock_estimate_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew {*}$clock_tree_options
report_cts -out_file $reports/cts_tree.rpt
set ::clock_tree_built 1
estimate_parasitics -placement

# SRAM BRANCHES
# Each SRAM is clocked from the tree of the leaf that clocks most of its own
# address, enable and read registers (the write data registers of a match
# channel are shared by four SRAMs and do not vote). The clock pin sits at
# the top of the pin edge, up to 80 um from those registers, and a stub from
# the leaf net arrived 90 to 140 ps late. So the SRAM gets a branch of its
# own: one buffer beside the driver of a net above the leaf, so that the
# registers' tree sees no long wire, and one at the pin. Of the nets one to
# three levels up, the branch takes the one that brings the SRAM nearest
# sram_lead before its registers, which helps both the 50 ps hold at its
# inputs and the rule read into the compare registers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_net_of {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        return NULL
    }
    return [$pin getNet]
}

proc is_tree_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc feed_location {trunk drive} {
    set from [[[driver_of $trunk] getInst] getLocation]
    set to [$drive getLocation]
    lmap start $from end $to {expr {round($start + $::sram_feed_share * ($end - $start))}}
}

set owners {}
foreach sram $srams {
    set name [$sram getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set registers($name) {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                         [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        set register [get_full_name $cell]
        if {$register ne $name && $register ni $registers($name)} {
            lappend registers($name) $register
            dict incr owners $register
        }
    }
}

set leaf_report [open $reports/cts_sram_clocks.rpt w]
puts $leaf_report [format "%-56s %4s %6s %5s %9s %9s  %s  %s" sram own shared level leaf_ps sram_ps leaf trunk]
set master [[ord::get_db] findMaster $sram_clock_buffer]
set step [ord::microns_to_dbu 2.0]
set index 0
set fed_trunks {}
foreach sram $srams {
    set name [$sram getName]
    set votes {}
    set shared 0
    foreach register $registers($name) {
        if {[dict get $owners $register] > 1} {
            incr shared
            continue
        }
        set net [clock_net_of [get_cells $register]]
        if {$net ne "NULL"} {
            dict lappend votes $net $register
        }
    }
    if {![dict size $votes]} {
        error "no register of its own clocks $name"
    }
    set leaf ""
    dict for {net members} $votes {
        if {$leaf eq "" || [llength $members] > [llength [dict get $votes $leaf]]} {
            set leaf $net
        }
    }
    set leaf_arrival [get_property [get_pins [lindex [dict get $votes $leaf] 0]/CLK] arrival_max_rise]

    set feed [odb::dbInst_create $block $master sram_clock_${index}_feed]
    set feed_net [odb::dbNet_create $block sram_clock_${index}_feed_net]
    set drive [odb::dbInst_create $block $master sram_clock_${index}]
    set drive_net [odb::dbNet_create $block sram_clock_${index}_net]
    foreach net [list $feed_net $drive_net] {
        $net setSigType CLOCK
    }
    [$feed findITerm Y] connect $feed_net
    [$drive findITerm A] connect $feed_net
    [$drive findITerm Y] connect $drive_net
    [$sram findITerm $sram_clock_pin] connect $drive_net
    set pin [[$sram findITerm $sram_clock_pin] getBBox]
    set front [expr {[$sram getOrient] eq "MY" ? [$pin xMax] + $step : [$pin xMin] - $step - [$master getWidth]}]
    $drive setLocation $front [expr {[$pin yMin] - $step}]
    $drive setPlacementStatus PLACED

    # The net one level above the leaf puts the SRAM a whole buffer after
    # its registers, so it is taken only where its miss is the least, never
    # for want of room on a net above it.
    set trunk $leaf
    set best {}
    set best_free {}
    foreach level {1 2 3} {
        set above [[driver_of $trunk] getInst]
        if {![is_tree_buffer $above]} break
        set trunk [[$above findITerm A] getNet]
        [$feed findITerm A] connect $trunk
        $feed setLocation {*}[feed_location $trunk $drive]
        $feed setPlacementStatus PLACED
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/$sram_clock_pin] arrival_max_rise]
        set miss [expr {abs($arrival - ($leaf_arrival - $sram_lead))}]
        set candidate [list $miss $level $trunk $arrival]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best $candidate
        }
        set full [expr {$sram_feeds_per_trunk > 0 && [llength [lsearch -all -exact $fed_trunks $trunk]] >= $sram_feeds_per_trunk}]
        if {$level >= 2 && !$full && (![llength $best_free] || $miss < [lindex $best_free 0])} {
            set best_free $candidate
        }
        [$feed findITerm A] disconnect
    }
    if {$sram_feeds_per_trunk > 0 && [lindex $best 1] >= 2 && [llength $best_free]
        && [llength [lsearch -all -exact $fed_trunks [lindex $best 2]]] >= $sram_feeds_per_trunk} {
        set best $best_free
    }
    lassign $best miss level trunk arrival
    [$feed findITerm A] connect $trunk
    $feed setLocation {*}[feed_location $trunk $drive]
    puts $leaf_report [format "%-56s %4d %6d %5d %9.1f %9.1f  %s  %s" \
        $name [dict size $votes] $shared $level $leaf_arrival $arrival [$leaf getName] [$trunk getName]]
    lappend fed_trunks $trunk
    incr index
}
close $leaf_report

# A feed and its wire load a tree net whose driver was sized without them,
# and every register behind that net arrives later. Such drivers are resized.
if {$sram_trunk_buffer ne ""} {
    set trunk_master [[ord::get_db] findMaster $sram_trunk_buffer]
    foreach trunk [lsort -unique $fed_trunks] {
        set driver [[driver_of $trunk] getInst]
        if {[is_tree_buffer $driver]} {
            $driver swapMaster $trunk_master
        }
    }
}

# HCLK INSERTION
# hclk and core_clk are timed both ways in one core cycle, so hclk's mean
# arrival is brought within hclk_match of core_clk's by delay buffers ahead
# of its root mux. They stand on the functional input, so that scan_clk,
# which the tree builder balanced over all five muxes, keeps its arrivals.
# The hclk path has more wire and fewer cells than core_clk's and slows
# less from FF to SS, so the two are matched at TT, between the corners.
# LVT buffers matched at SS left hclk 31 ps early at FF, SLVT ones 28 ps.
estimate_parasitics -placement
set core_arrival [mean_clock_arrival core_clk TT]
set hclk_input [[$block findBTerm hclk] getNet]
while 1 {
    set loads [lmap iterm [$hclk_input getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![is_tree_buffer [lindex $loads 0]]} break
    set hclk_input [[[lindex $loads 0] findITerm Y] getNet]
}
set delays 0
while {[mean_clock_arrival hclk TT] < $core_arrival + $hclk_offset - $hclk_match} {
    insert_buffer -net [$hclk_input getName] -buffer_cell $hclk_delay_buffer \
        -buffer_name hclk_delay_$delays -net_name hclk_delay_${delays}_net
    estimate_parasitics -placement
    incr delays
}
set balance [open $reports/cts_balance.rpt w]
puts $balance [format "%-8s %8s %8s %8s" clock SS_ps TT_ps FF_ps]
foreach clock {core_clk hclk} {
    puts $balance [format "%-8s %8.1f %8.1f %8.1f" $clock {*}[lmap corner $corners {mean_clock_arrival $clock $corner}]]
}
puts $balance "hclk delay buffers $delays"

close $balance
detailed_placement

# TRUNK WIRES
# A net that drives only tree buffers runs far between them, and its wire
# resistance sets much of the insertion, so such nets may get a rule of
# wider and further spaced wires.
if {$clock_trunk_rule ne ""} {
    create_ndr -name clock_trunk {*}$clock_trunk_rule
    foreach inst [$block getInsts] {
        if {![is_tree_buffer $inst] || ![string match {clkbuf_*} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] && [llength [lmap load $loads {expr {[is_tree_buffer $load] ? [continue] : $load}}]] == 0} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
}

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree stands, so they are read again.
read_constraints $::env(SDC_FILE) $port_budget_guard
estimate_parasitics -placement
report_slack_table $reports/cts_before_repair.rpt

# REPAIR
repair_timing -setup {*}[setup_margin_option]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# RESULTS
estimate_parasitics -placement
report_slack_table $reports/cts_slack.rpt
report_clock_table $reports/cts_clocks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt

write_db $build/cts.odb
write_def $build/cts.def
