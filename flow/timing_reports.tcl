# Worst and total negative slack, and failing endpoints, at each corner for
# setup and hold.
proc report_slack_table {file} {
    set out [open $file w]
    puts $out [format "%-6s %-6s %10s %12s %8s" corner check wns_ps tns_ps failing]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set wns 1e30
            set tns 0.0
            set failing 0
            foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
                set slack [get_property $path slack]
                set wns [expr {min($wns, $slack)}]
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
            puts $out [format "%-6s %-6s %10.1f %12.1f %8d" $corner $check $wns $tns $failing]
        }
    }
    close $out
}

# Latency and skew of every clock at each corner.
proc report_clock_table {file} {
    set out [open $file w]
    foreach corner $::corners {
        puts $out "CORNER $corner"
        with_output_to_variable text {
            report_clock_latency -scenes $corner -digits 1
            report_clock_skew -scenes $corner -digits 1
            report_clock_skew -hold -scenes $corner -digits 1
        }
        puts $out $text
    }
    close $out
}
