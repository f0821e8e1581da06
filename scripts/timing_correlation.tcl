source flow/settings.tcl
set design $::env(CHECK_DB)
set signoff_timing $::env(SIGNOFF_TIMING)

# SIGN-OFF PATHS
# The worst setup path of each path group at SS and the worst hold path of
# each mode at FF, read from sign-off's path reports.
proc worst_paths {file} {
    if {![file exists $file]} {
        error "no path report $file"
    }
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    set worst {}
    set last_pin ""
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set end ""
        } elseif {[regexp {^Path Group: (.*)$} $line -> group]} {
        } elseif {[regexp {^\s+(?:\S+\s+){2,5}\S+ [\^v] (\S+)} $line -> pin]} {
            set last_pin $pin
        } elseif {[regexp {data arrival time} $line] && $end eq ""} {
            set end $last_pin
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$end eq ""} {
                error "unparsed path in $file, group $group"
            }
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack $start $end]
            }
        }
    }
    if {![dict size $worst]} {
        error "no path found in $file"
    }
    return $worst
}

set rows {}
foreach {mode corner check} {func SS setup shift SS setup func FF hold shift FF hold} {
    set worst [worst_paths $signoff_timing/$mode/$corner/$check.rpt]
    if {$check eq "hold"} {
        set worst [dict create all [lindex [lsort -real -index 0 [dict values $worst]] 0]]
    }
    dict for {group path} $worst {
        lappend rows [list $mode $corner $check $group {*}$path]
    }
}

# THE FLOW'S READING
# The routed database, its extracted wires, all three corners and the
# flow's constraints. The wires are read first, so that each port budget
# counts from the register that the extracted wires put at the mean, as
# sign-off reads it.
read_corner_libraries
read_db $design
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_constraints $::env(CHECK_SDC) $port_budget_guard

proc path_end {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    foreach query {get_pins get_ports get_cells} {
        set found [$query -quiet $pattern]
        if {[llength $found]} {
            return $found
        }
    }
    error "no pin, port or cell $name"
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-5s %-6s %-5s %-10s %9s %9s %8s  %s" mode corner check group signoff flow gap "startpoint -> endpoint"]
foreach row $rows {
    lassign $row mode corner check group slack start end
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set found {}
    foreach path [find_timing_paths -from [path_end $start] -to [path_end $end] -path_delay $delay -scenes $corner \
            -group_path_count 100 -endpoint_path_count 100] {
        set clock [get_property $path endpoint_clock]
        if {[llength [get_clocks -quiet $group]] && ($clock eq "" || [get_name $clock] ne $group)} continue
        lappend found [get_property $path slack]
    }
    if {![llength $found]} {
        error "the flow finds no $check path of $group from $start to $end"
    }
    set flow_slack [tcl::mathfunc::min {*}$found]
    set signoff_ps [expr {1000.0 * $slack}]
    puts $report [format "%-5s %-6s %-5s %-10s %9.1f %9.1f %8.1f  %s -> %s" $mode $corner $check \
        [string map {" " _} $group] $signoff_ps $flow_slack [expr {$flow_slack - $signoff_ps}] $start $end]
}
close $report
