source flow/settings.tcl
set_thread_count 4

# LIBRARIES OF THE CORNER
set corner [string toupper [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]]
if {$corner ni $corners} {
    error "corner $corner is none of $corners"
}
set corners [list $corner]
read_corner_libraries

# DESIGN, CONSTRAINTS AND PARASITICS
# The models are written without driving cells, so the layout is timed
# without them too, from the sign-off constraints of the functional mode.
set design $::env(CHECK_DB)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_views
    read_def $design
}
set ::clock_tree_built 1

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set in [open $sdc]
set text [read $in]
close $in
set scratch [expr {[info exists ::env(CHECK_REPORT)] ? [file dirname $::env(CHECK_REPORT)] : [pwd]}]
set undriven [file tempfile undriven_sdc $scratch/check_views.sdc]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $undriven $line
    }
}
close $undriven
read_constraints $undriven_sdc
file delete $undriven_sdc

set spef $::env(CHECK_SPEF)
read_spef -corner $corner $spef

set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]
proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

# LIBERTY
# Only what the comparison needs is read: table templates, and the timing
# groups of the named pins with their tables.
set model_file $::env(CHECK_LIBERTY)
set in [open $model_file]
set liberty [string map [list "\\\n" " "] [read $in]]
close $in

proc group_end {text open} {
    set depth 0
    set at $open
    while {[regexp -indices -start $at {[{}]} $text found]} {
        set at [lindex $found 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } else {
            incr depth -1
            if {$depth == 0} {
                return $at
            }
        }
        incr at
    }
    error "$::model_file: a group from character $open is not closed"
}

proc numbers {text} {
    set found {}
    foreach {all row} [regexp -all -inline {"([^"]*)"} $text] {
        lappend found [lmap value [split $row ,] {string trim $value}]
    }
    return $found
}

set templates [dict create]
foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $liberty] {
    set template [dict create]
    foreach n {1 2} {
        if {[regexp "variable_$n\\s*:\\s*(\\w+)" $body -> variable]} {
            dict set template variables $n $variable
        }
        if {[regexp "index_$n\\s*\\((\[^)\]*)\\)" $body -> index]} {
            dict set template index $n [lindex [numbers $index] 0]
        }
    }
    dict set templates $name $template
}

proc pin_text {pin} {
    foreach form [list "pin(\"$pin\")" "pin($pin)"] {
        set at [string first $form $::liberty]
        if {$at >= 0} {
            set open [string first "\{" $::liberty $at]
            return [string range $::liberty $open [group_end $::liberty $open]]
        }
    }
    return ""
}

# Each timing group of a pin, as a dict of its related pin, its type and
# its tables.
proc timing_groups {pin} {
    set text [pin_text $pin]
    set groups {}
    set at 0
    while {[regexp -indices -start $at {timing\s*\(\s*\)\s*\{} $text found]} {
        set open [lindex $found 1]
        set close [group_end $text $open]
        set body [string range $text $open $close]
        set group [dict create related "" type "" tables {}]
        regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $body -> related
        regexp {timing_type\s*:\s*(\w+)\s*;} $body -> type
        dict set group related [string trim $related]
        dict set group type $type
        foreach {all table template content} [regexp -all -inline {(\w+)\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}} $body] {
            dict set group tables $table [list $template $content]
        }
        lappend groups $group
        set at [expr {$close + 1}]
    }
    return $groups
}

# Linear between the two nearest points of an index, and beyond its ends.
proc interpolate {index values x} {
    if {[llength $index] != [llength $values]} {
        error "$::model_file: $index and $values differ in length"
    }
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $index] - 2 && $x > [lindex $index $i+1]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# A table's value at the given values of its variables.
proc look_up {table at} {
    lassign $table template content
    set rows [numbers [lindex [regexp -inline {values\s*\(([^)]*)\)} $content] 1]]
    if {![llength $rows]} {
        error "$::model_file: a table of template $template has no values"
    }
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    if {![dict exists $::templates $template]} {
        error "$::model_file: no template $template"
    }
    set shape [dict get $::templates $template]
    set points {}
    foreach n {1 2} {
        if {![dict exists $shape variables $n]} continue
        set variable [dict get $shape variables $n]
        if {![dict exists $at $variable]} {
            error "$::model_file: template $template is indexed by $variable, which this check does not set"
        }
        set index [dict get $shape index $n]
        if {[regexp "index_$n\\s*\\((\[^)\]*)\\)" $content -> own]} {
            set index [lindex [numbers $own] 0]
        }
        lappend points $index [dict get $at $variable]
    }
    if {[llength $points] == 2} {
        lassign $points index x
        return [interpolate $index [lindex $rows 0] $x]
    }
    lassign $points index_1 x_1 index_2 x_2
    set column [lmap row $rows {interpolate $index_2 $row $x_2}]
    interpolate $index_1 $column $x_1
}

proc arcs {pin clock type} {
    set found {}
    foreach group [timing_groups $pin] {
        if {[dict get $group related] eq $clock && [dict get $group type] eq $type} {
            lappend found $group
        }
    }
    return $found
}

proc model_pin_capacitance {pin} {
    if {![regexp {\n\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} [pin_text $pin] -> capacitance]} {
        error "$::model_file: $pin has no capacitance"
    }
    return $capacitance
}

# ARCS
# One input setup and one clock to output for each interface. The ingress
# interfaces send only the pause request of their port back, on core_clk.
set interfaces {
    "10G ingress"       rx10_rxd[0]   rx10_clk pause_req[0]  core_clk
    "1G ingress"        rxq_rxd[0]    rxq_clk  pause_req[1]  core_clk
    "AXI-Stream egress" m_axis_tready core_clk m_axis_tvalid core_clk
    "AHB"               ahb_hsel      hclk     ahb_hreadyout hclk
}

# Both numbers come from the same timer, libraries and parasitics, with ideal
# clock and data ports. Setup then agrees to 0.1 ps and clock to output to
# within 1 ps, which is how closely the model's tables follow a path over the
# output load. A driving cell counted into the clock port moves clock to
# output by about 30 ps at SS, and a model of the other corner moves it by
# 170 ps or more. A limit of 3 ps lies well between the two.
set tolerance 3.0

# Outputs are compared at the SDC's load, set here on both sides because the
# timer does not report it back.
set output_load 4.0

say "timing model $model_file against $design at $corner, parasitics $spef"
set failed 0
set compared 0

proc compare {name model layout} {
    global failed compared tolerance
    incr compared
    if {$model eq ""} {
        say "FAIL $name: the model has no such arc, layout [format %.2f $layout] ps"
        incr failed
        return
    }
    set difference [expr {abs($model - $layout)}]
    set verdict [expr {$difference > $tolerance ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    say [format "%s %s: model %.2f ps, layout %.2f ps, difference %.2f ps, limit %.1f" \
        $verdict $name $model $layout $difference $tolerance]
}

proc slew {port edge} {
    set value [get_property [get_ports $port] slew_max_$edge]
    if {![string is double -strict $value]} {
        error "no slew at $port: '$value'"
    }
    return $value
}

# SETUP
# The input is set at the clock port's edge with no uncertainty, so the
# period less the worst slack from the port is its setup time at the port.
# Checks in the model keep the block's derates.
foreach {interface input input_clock output output_clock} $interfaces {
    set_clock_uncertainty -setup 0 [get_clocks $input_clock]
    set_input_delay 0 -clock $input_clock [get_ports $input]
}
foreach {interface input input_clock output output_clock} $interfaces {
    set period [get_property [get_clocks $input_clock] period]
    set groups [arcs $input $input_clock setup_rising]
    foreach edge {rise fall} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from [get_ports $input] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
            if {[get_name [get_property $path endpoint_clock]] ne $input_clock} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "no path from $input to a register of $input_clock"
        }
        set at [dict create related_pin_transition [slew $input_clock rise] constrained_pin_transition [slew $input $edge]]
        set model ""
        foreach group $groups {
            set table [dict get $group tables]
            if {![dict exists $table ${edge}_constraint]} continue
            set value [look_up [dict get $table ${edge}_constraint] $at]
            set model [expr {$model eq "" ? $value : max($model, $value)}]
        }
        compare "setup $input $edge to $input_clock ($interface)" $model [expr {$period - $worst}]
    }
}

# CLOCK TO OUTPUT
# Delays in the model carry no derate, since the level above applies its
# own, so the layout is timed without them. A timer takes the latest and the
# earliest of the arcs between two pins, and so does the check.
foreach {side value} {early 1.0 late 1.0} {
    foreach kind {cell net} {
        set_timing_derate -$side -${kind}_delay $value
    }
    set_timing_derate -$side -cell_delay $value [get_lib_cells */fakeram*]
}
foreach {interface input input_clock output output_clock} $interfaces {
    set_load $output_load [get_ports $output]
}
foreach {interface input input_clock output output_clock} $interfaces {
    set groups [arcs $output $output_clock rising_edge]
    if {[llength $groups]} {
        set at [dict create input_net_transition [slew $output_clock rise] \
            total_output_net_capacitance [expr {$output_load + [model_pin_capacitance $output]}]]
    }
    foreach edge {rise fall} {
        set values {}
        foreach group $groups {
            set table [dict get $group tables]
            if {[dict exists $table cell_$edge]} {
                lappend values [look_up [dict get $table cell_$edge] $at]
            }
        }
        foreach {side extreme} {late max early min} {
            set arrival [get_property [get_ports $output] arrival_${extreme}_$edge]
            if {![string is double -strict $arrival]} {
                error "no $side arrival at $output: '$arrival'"
            }
            set model [expr {[llength $values] ? [tcl::mathfunc::$extreme {*}$values] : ""}]
            compare "clock-to-output $output $side $edge from $output_clock ($interface)" $model $arrival
        }
    }
}

if {$failed} {
    say "FAIL views: $failed of $compared arcs differ by more than $tolerance ps or are missing"
} else {
    say "PASS views: $compared arcs within $tolerance ps"
}
exit [expr {$failed > 0}]
