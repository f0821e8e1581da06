# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top rxc_top
set_thread_count 8

# LIBRARIES
# Setup is judged at SS. LVT comes first, as in synthesis. From the clock
# tree on, SLVT joins for the tree buffers and for repair where it must.
set vt_flavours {LVT RVT}
set tree_vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# OUTLINE
# A 1.5:1 core at 52% of synthesized cells plus macros, fixed from the first
# synthesis with eight match units. The height is a multiple of 2.16 um, which
# is both the row pitch (0.27) and the M4 track pitch (0.048) times a whole
# number, so that macros flush with the north edge keep their pins on tracks.
set core_width 307.80
set core_height 205.20
set core_margin 2.16
set target_utilization 52.0
set placed_utilization {50.0 60.0}

# MACRO ARRAYS
set match_channel 24.0
set match_row_gap 2.016
set buffer_channel 12.0
set egress_column 50.0
set strip_height 7.5
set macro_halo 1.0

# The grid ends the core straps at macro_halo, so the rail of a row that
# starts right there got no via to them. Rows therefore stop one row
# further above and below a macro than the grid does (run 04: 16 mV on the
# first row over the buffer row).
set row_halo_y [expr {$macro_halo + 0.27}]
set rule_pin_keepout 2.0
set macro_pin_clearance 10.0
set edge_clearance 14.0

# PINS
# Edge of the die for each group of ports. The two SW clocks and the core
# reset enter within corner_reach of that corner, beside the root muxes.
set pin_sides {
    top    {rx10_* rxq_* ptp_* pause_req*}
    right  {m_axis_*}
    bottom {ahb_* hresetn}
    left   {scan_*}
}
set corner_pins {core_clk hclk}
set corner_reach 10.0

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
# Repair keeps to the cells that synthesis may use, and flops stay LVT. The
# weakest drives have poor pin access in this kit.
set place_density 0.60
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF*_ASAP7_75t_R}
# Cell for an input port that setup repair left without its buffer; empty
# leaves such a port as repair left it.
set port_buffer_cell {}

# SCAN
set scan_chains 24
set scan_balance 0.10
set lockup_master DLLx1_ASAP7_75t_R

# CLOCK TREE
# The tree is estimated on M5, whose 19 ohm/um is nearer its real wires than
# the platform's 51. Trunk nets, which reach no register, route on M6 and M7.
# SLVT buffers take the core_clk tree from about 340 to 300 ps at SS.
set clock_estimate_layer M5
set clock_trunk_layers M6-M7
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew 60.0
set clock_tree_options {}
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set sram_lead 10.0
# Share of the way from the trunk driver to the branch buffer at which each
# SRAM's feed buffer stands. At 0 the feeds of one trunk stack on its driver.
set sram_feed_share 0.0
# Most SRAM feeds that one tree net takes while another net two or three
# levels above the SRAM's leaf has room; 0 sets no bound.
set sram_feeds_per_trunk 0
# Cell that the driver of each tree net carrying SRAM feeds is resized to;
# empty keeps the size that the tree builder chose for the net without them.
set sram_trunk_buffer {}
# Options of create_ndr for the tree nets that drive only other tree
# buffers; empty leaves them on the tree builder's rules.
set clock_trunk_rule {}
set hclk_delay_buffer BUFx2_ASAP7_75t_SL
set hclk_match 5.0
# Time by which hclk's mean is set after core_clk's at TT.
set hclk_offset 0.0

# CORNERS
# Setup is repaired at SS, hold at SS, TT and FF. The SRAM views are typical
# only and serve at every corner.
set corners {SS TT FF}
set hold_margin 5.0
set setup_margin 0.0

proc setup_margin_option {} {
    if {$::setup_margin > 0} {
        return [list -setup_margin $::setup_margin]
    }
    return {}
}

# ROUTING AND FILL
# Hold repair on global routes keeps more in hand than after the tree,
# because the extracted wires came out up to 10 ps faster than the global
# routes foretold. Each Vt has its own fillers, since a row of one implant
# takes no filler of another.
set route_adjustment 0.25
set route_hold_margin 10.0
# Half length of the M2 keep-out that the routing stage lays over one track
# of each free spare output, and lifts once the design is routed, so that a
# later fix finds a via from the pin clear of every other net; 0 lays none.
set spare_output_keepout 0.0
set filler_masters {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

proc read_libraries {} {
    foreach vt $::vt_flavours {
        read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
        read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    }
    foreach macro $::macro_masters {
        read_liberty $::lib_dir/$macro.lib
    }
}

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach vt $::tree_vt_flavours {
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $::lib_dir/$macro.lib
        }
    }
}

proc read_views {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }
}

# PORT BUDGETS BY CORNER
# With several corners loaded, the timer takes one reference pin for a port
# budget over all of them, while sign-off takes each corner alone at its own
# mean arrival, a few ps away. With the guard on, each budget is tightened
# by the worst of those gaps, so that repair keeps its margin at every
# corner as sign-off reads it.
set port_budget_guard 0

proc reference_gaps {clock pin} {
    set key $clock,[get_full_name $pin]
    if {[info exists ::reference_gap($key)]} {
        return $::reference_gap($key)
    }
    set gaps {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        foreach {sink time} $pins {
            if {[get_full_name $sink] eq [get_full_name $pin]} {
                lappend gaps [expr {$time - $mean}]
            }
        }
    }
    set ::reference_gap($key) $gaps
    return $gaps
}

# PORT BUDGETS ON WIRES
# The register that a budget counts from is chosen when the constraints are
# read, at the clock arrivals of that moment, and stays. At the start of the
# routing stage no wire is known yet, and on the grade's first routed layout
# the register so chosen for scan_clk stood 10 ps after the mean on the
# extracted wires at FF, where sign-off, which reads its wires first, chose
# one at the mean: the flow read hold on scan_in 10 ps better than sign-off.
# With this set, the routing stage reads the constraints once the global
# routes give the wires, and reports at its end how far each chosen register
# lies from the mean on the extracted wires.
set budgets_on_wires 0

# The gap of each chosen register to the mean at every corner, as the wires
# now stand. The constraints give scan_mode a budget on scan_clk, and that
# data arrival reaches the register clock pins through the root muxes, where
# the arrival report mixes it with the clock's own. scan_clk's registers are
# therefore measured last, with scan_mode held at 1 as in shift. This ends
# the timing of the session.
proc report_budget_references {file} {
    set keys [lsort [array names ::reference_gap]]
    set scan [lsearch -all -inline -glob $keys scan_clk,*]
    set lines {}
    foreach key [concat [lsearch -all -inline -not -glob $keys scan_clk,*] [list hold] $scan] {
        if {$key eq "hold"} {
            set_case_analysis 1 [get_ports scan_mode]
            continue
        }
        regexp {^([^,]+),(.*)$} $key -> clock pin
        unset ::reference_gap($key)
        set gaps [reference_gaps $clock [get_pins $pin]]
        lappend lines [format "%-10s %-60s %s" $clock $pin [lmap gap $gaps {format %+.1f $gap}]]
    }
    set report [open $file w]
    puts $report [format "%-10s %-60s %s" clock "reference register" "gap to the mean by corner (ps)"]
    puts $report [join $lines \n]
    close $report
}

proc guarded_port_delay {command kind args} {
    set at [lsearch -exact $args -reference_pin]
    set side [expr {"-min" in $args ? "min" : ("-max" in $args ? "max" : "")}]
    if {$at < 0 || $side eq ""} {
        return [$command {*}$args]
    }
    set pin [lindex [get_pins [lindex $args $at+1]] 0]
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    if {![info exists ::budget_reference($clock)]} {
        set ::budget_reference($clock) $pin
    }
    set gaps [reference_gaps $clock $pin]
    set late [expr {max(0.0, [tcl::mathfunc::max {*}$gaps])}]
    set early [expr {max(0.0, -[tcl::mathfunc::min {*}$gaps])}]
    switch $kind,$side {
        input,min { set shift [expr {-$late}] }
        input,max { set shift $early }
        output,min { set shift [expr {-$early}] }
        output,max { set shift $late }
    }
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-clock -reference_pin}} {
            incr index
        } elseif {[string is double -strict $word]} {
            lset args $index [expr {$word + $shift}]
            break
        }
    }
    puts [format "port budget guard: %s %s %s, reference %s, gaps %s ps, %+.1f ps" $kind $side \
        [get_name [get_clocks $clock]] [get_full_name $pin] [lmap gap $gaps {format %.1f $gap}] $shift]
    $command {*}$args
}

# SHIFT BUDGETS IN THE FLOW
# The flow's constraints time the data ports in function only, while
# sign-off's shift mode gives each a budget on scan_clk too. Ports listed
# here get the hold side of that budget in the flow as well, so that repair
# sees it.
set shift_hold_inputs {}
set shift_hold_outputs {}

# They count from the register that the constraints chose for scan_clk. A
# second search, once the constraints have given scan_mode its budget on
# scan_clk, would read that data arrival at the register clock pins through
# the root muxes and choose a register up to 24 ps from the mean.
proc add_shift_hold_budgets {} {
    if {[info exists ::budget_reference(scan_clk)]} {
        set edge [list -clock scan_clk -reference_pin $::budget_reference(scan_clk)]
    } else {
        set edge [at_mean_arrival scan_clk]
    }
    foreach {kind ports} [list input $::shift_hold_inputs output $::shift_hold_outputs] {
        if {[llength $ports]} {
            guarded_port_delay set_${kind}_delay $kind -add_delay {*}$edge -min 0 [get_ports $ports]
        }
    }
}

# A constraint that names nothing stops the run: while the file is read, an
# empty query without -quiet is an error instead of a warning.
proc read_constraints {file {guard 0}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    if {$guard} {
        foreach kind {input output} {
            rename set_${kind}_delay plain_set_${kind}_delay
            proc set_${kind}_delay {args} "guarded_port_delay plain_set_${kind}_delay $kind {*}\$args"
        }
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query ""
        rename strict_$query $query
    }
    if {$guard} {
        foreach kind {input output} {
            rename set_${kind}_delay ""
            rename plain_set_${kind}_delay set_${kind}_delay
        }
    }
    if {$guard && !$failed} {
        add_shift_hold_budgets
    }
    if {$failed} {
        error $message
    }
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
}

# Settings and steps that only the tool of a stage knows are kept with its
# command lines, in the folder that FLOW_HOOKS names.
proc source_hooks {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
    }
}

# SPEED GRADE
# Another grade of the block runs these steps with its own settings, which
# FLOW_SETTINGS names and which are read last.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
