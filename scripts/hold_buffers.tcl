source flow/settings.tcl
set_thread_count 4

set design $::env(CHECK_DB)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_views
    read_def $design
}
set block [ord::get_db_block]

set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]
proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

# The hold repair names each buffer it adds hold<N>, a name that no other
# step gives.
set hold_pattern {^hold[0-9]+$}
set share_limit 10.0

proc master_of {inst} {
    [$inst getMaster] getName
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]
}

proc is_flop {inst} {
    regexp {^(SDF|DFF)} [master_of $inst]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CLOCK DOMAINS
# A register's domain is the root mux that its clock comes from, looked up
# through the tree's buffers and inverters and the clock gates, and named
# after the port on the mux's functional input.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [master_of $inst]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

proc port_behind {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc domain_of {inst} {
    global domain_of_root
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    set root [clock_root [$clock getNet]]
    if {$root eq ""} {
        return [port_behind [$clock getNet]]
    }
    if {![info exists domain_of_root($root)]} {
        set input [$root findITerm A1]
        set port [expr {$input eq "NULL" ? "" : [port_behind [$input getNet]]}]
        set domain_of_root($root) [expr {$port eq "" ? [$root getName] : $port}]
    }
    return $domain_of_root($root)
}

# The register or port that drives a net, looked up through repeaters.
# Anything else, such as a gate, counts as logic.
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : ""}]
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return ""
}

# A flop is a synchronizer's first stage when its D comes from a register
# of another domain. Reset inputs also reach first stages, but their hold is
# never timed, so ports are left out.
proc first_stage {inst} {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq "" || $source eq "port"} {
        return 0
    }
    set domain [domain_of $source]
    expr {$domain ne "" && $domain ne [domain_of $inst]}
}

# ENDPOINTS
# The pins that a hold buffer serves are found forward through repeaters.
# Where a buffer feeds a gate, the search goes on through logic for a few
# levels, so that the registers behind it count.
proc endpoints {net {levels 4}} {
    set found {}
    set queue [list $net $levels]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            lappend found [list port [$port getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
                lappend found [list pin $iterm]
            } elseif {[is_repeater $inst] || $depth > 0} {
                set next [expr {[is_repeater $inst] ? $depth : $depth - 1}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] $next
                    }
                }
            }
        }
    }
    return $found
}

# The domains of the registers that a net comes from, through repeaters and
# a few levels of logic.
proc start_domains {net {levels 4}} {
    set domains {}
    set queue [list $net $levels]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
            lappend domains [domain_of $inst]
        } elseif {[is_repeater $inst] || $depth > 0} {
            set next [expr {[is_repeater $inst] ? $depth : $depth - 1}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet] $next
                }
            }
        }
    }
    lsort -unique $domains
}

# CLASSES
# Each buffer is counted once, in the first class that one of its endpoints
# falls in. Scan pins (SI, SE) and lockup latches come before the domain
# test, because every chain link between trees also changes domain.
set classes {sram-pin scan-shift cross-domain functional}

proc classify {buffer} {
    set starts [start_domains [[$buffer findITerm A] getNet]]
    set kinds [dict create]
    foreach endpoint [endpoints [[$buffer findITerm Y] getNet]] {
        lassign $endpoint type object
        if {$type eq "port"} {
            dict lappend kinds functional $object
            continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set name "[$inst getName]/$pin"
        if {[[$inst getMaster] isBlock]} {
            dict lappend kinds sram-pin $name
        } elseif {$pin in {SI SE} || [string match DLL* [master_of $inst]]} {
            dict lappend kinds scan-shift $name
        } elseif {$pin eq "D" && [is_flop $inst] && [first_stage $inst]} {
            dict lappend kinds cross-domain $name
        } elseif {[llength [lsearch -all -inline -not -exact $starts [domain_of $inst]]]} {
            dict lappend kinds cross-domain $name
        } else {
            dict lappend kinds functional $name
        }
    }
    foreach class $::classes {
        if {[dict exists $kinds $class]} {
            return [list $class [lindex [dict get $kinds $class] 0]]
        }
    }
    return {unknown -}
}

# COUNT
set cell_area 0.0
foreach class [concat $classes unknown] {
    set count($class) 0
    set area($class) 0.0
}
set detail ""
if {[info exists ::env(HOLD_DETAIL)]} {
    set detail [open $::env(HOLD_DETAIL) w]
}
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {![regexp $hold_pattern [$inst getName]]} continue
    lassign [classify $inst] class endpoint
    if {$detail ne ""} {
        puts $detail [format "%-12s %-14s %s" [$inst getName] $class $endpoint]
    }
    incr count($class)
    set area($class) [expr {$area($class) + [area_of $inst]}]
}
if {$detail ne ""} {
    close $detail
}

# REPORT
set cell_area [expr {max($cell_area, 1e-9)}]
set total_count 0
set total_area 0.0
say "hold buffers of $design"
say [format "%-14s %8s %10s %8s" class buffers area_um2 share_%]
foreach class [concat $classes unknown] {
    if {$class eq "unknown" && $count($class) == 0} continue
    say [format "%-14s %8d %10.2f %8.2f" $class $count($class) $area($class) [expr {100.0 * $area($class) / $cell_area}]]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
set share [expr {100.0 * $total_area / $cell_area}]
say [format "%-14s %8d %10.2f %8.2f" total $total_count $total_area $share]
say [format "standard-cell area %.2f um2, taps and fill aside" $cell_area]

# A database without a single match has not been through hold repair, or
# the repair names its buffers otherwise, and the pattern must follow it.
set failed 0
if {$total_count == 0} {
    say "FAIL hold_found: no instance is named like a hold buffer ($hold_pattern)"
    incr failed
}
if {$count(unknown) > 0} {
    say "FAIL hold_classes: $count(unknown) hold buffers reach no register, SRAM or port"
    incr failed
}
if {$share > $share_limit} {
    say [format "FAIL hold_share: %.2f%% of standard-cell area, limit %.0f%%" $share $share_limit]
    incr failed
} else {
    say [format "PASS hold_share: %.2f%% of standard-cell area, limit %.0f%%" $share $share_limit]
}
exit [expr {$failed > 0}]
