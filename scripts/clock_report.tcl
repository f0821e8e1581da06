source flow/settings.tcl
set_thread_count 4

# LIBRARIES OF THE CORNER
# The SRAM views are typical only and serve every corner.
set corner [string toupper [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]]
if {$corner ni {SS TT FF}} {
    error "corner $corner is none of SS, TT and FF"
}
foreach vt $tree_vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN AND PARASITICS
set design $::env(CHECK_DB)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_views
    read_def $design
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
    set_wire_values
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]
proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

say "clock tree of $design at $corner, parasitics $parasitics"
set failed 0

proc verdict {name failing message} {
    global failed
    if {$failing} {
        say "FAIL $name: $message"
        incr failed
    } else {
        say "PASS $name: $message"
    }
}

# ARRIVALS
# Skew and insertion are read from the late arrival of the rising edge at
# every register clock pin, flops, latches and SRAMs alike. One derate then
# applies to every pin, so skew is that of the tree and not of the OCV margin.
# SRAMs get a line of their own, since their pins join the tree by hand.
set functional_clocks {core_clk hclk rx10_clk rxq_clk ptp_clk}
set skew_limit 80.0
set insertion_limit 350.0

say [format "%-9s %-8s %6s %9s %9s %8s  %s" clock sinks pins early_ps late_ps skew_ps "earliest / latest"]
foreach clock $functional_clocks {
    foreach kind {registers srams} {
        set earliest($kind) ""
        set latest($kind) ""
        set count($kind) 0
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]: '$arrival'"
        }
        set instance [get_name [get_cells -of_objects $pin]]
        set arrival_of($instance) $arrival
        set clock_of($instance) $clock
        set master [[$block findInst $instance] getMaster]
        set kind [expr {[$master isBlock] ? "srams" : "registers"}]
        if {$earliest($kind) eq "" || $arrival < [lindex $earliest($kind) 0]} {
            set earliest($kind) [list $arrival [get_full_name $pin]]
        }
        if {$latest($kind) eq "" || $arrival > [lindex $latest($kind) 0]} {
            set latest($kind) [list $arrival [get_full_name $pin]]
        }
        incr count($kind)
    }
    if {$count(registers) == 0} {
        error "$clock reaches no register"
    }
    foreach kind {registers srams} {
        if {$count($kind) == 0} continue
        say [format "%-9s %-8s %6d %9.1f %9.1f %8.1f  %s / %s" $clock [string range $kind 0 end-1] $count($kind) \
            [lindex $earliest($kind) 0] [lindex $latest($kind) 0] [expr {[lindex $latest($kind) 0] - [lindex $earliest($kind) 0]}] \
            [lindex $earliest($kind) 1] [lindex $latest($kind) 1]]
    }
    set arrivals [lsort -real [concat [lindex $earliest(registers) 0] [lindex $latest(registers) 0] \
        [lindex $earliest(srams) 0] [lindex $latest(srams) 0]]]
    set skew($clock) [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set late($clock) [lindex $arrivals end]
}

foreach clock $functional_clocks {
    verdict "skew $clock" [expr {$skew($clock) > $skew_limit}] [format "%.1f ps, limit %.0f" $skew($clock) $skew_limit]
}
verdict "insertion core_clk" [expr {$late(core_clk) > $insertion_limit}] \
    [format "%.1f ps at the latest sink, limit %.0f" $late(core_clk) $insertion_limit]

# HCLK AND CORE_CLK BOUNDARY
# The two clocks are timed against each other, so the insertion at the flops
# on either side of every path between them must match. A boundary flop is
# an hclk register that launches into or captures from a core_clk register,
# or such a core_clk register. Scan pins and lockup latches take part only in
# shift and are left out.
set boundary_limit 30.0

proc register_of {pin} {
    set cell [get_cells -of_objects $pin]
    if {[string match DLL* [get_property $cell ref_name]]} {
        return ""
    }
    get_name $cell
}

proc data_pin {pin} {
    expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] \
        && [get_property $pin lib_pin_name] ni {SI SE}}
}

set boundary(hclk) {}
set boundary(core_clk) {}
foreach register [all_registers -clock hclk] {
    if {[string match DLL* [get_property $register ref_name]]} continue
    set host [get_name $register]
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
        foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
            if {![data_pin $endpoint]} continue
            set other [register_of $endpoint]
            if {$other ne "" && [info exists clock_of($other)] && $clock_of($other) eq "core_clk"} {
                lappend boundary(hclk) $host
                lappend boundary(core_clk) $other
            }
        }
    }
    foreach input [get_pins -of_objects $register -filter "direction == input"] {
        if {![data_pin $input]} continue
        foreach start [get_fanin -to $input -startpoints_only -flat] {
            if {[catch {register_of $start} other]} continue
            if {$other ne "" && [info exists clock_of($other)] && $clock_of($other) eq "core_clk"} {
                lappend boundary(hclk) $host
                lappend boundary(core_clk) $other
            }
        }
    }
}

foreach clock {hclk core_clk} {
    set boundary($clock) [lsort -unique $boundary($clock)]
    if {![llength $boundary($clock)]} {
        error "no $clock register lies on a path between hclk and core_clk"
    }
    set arrivals [lsort -real [lmap register $boundary($clock) {set arrival_of($register)}]]
    set low($clock) [lindex $arrivals 0]
    set high($clock) [lindex $arrivals end]
    say [format "boundary  %-9s %5d registers, late arrival %.1f to %.1f ps" $clock [llength $boundary($clock)] $low($clock) $high($clock)]
}
set difference [expr {max($high(hclk) - $low(core_clk), $high(core_clk) - $low(hclk))}]
verdict "boundary hclk core_clk" [expr {$difference > $boundary_limit}] \
    [format "%.1f ps between any two boundary registers, limit %.0f" $difference $boundary_limit]

exit [expr {$failed > 0}]
