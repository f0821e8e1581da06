source $::env(CHECK_SETTINGS)
set_thread_count 4

# SPARE GROUPS
# The cells of one group, by kind: master and count. Ties are named
# spare_g<N>_tie<index>, all other cells spare_g<N>_<kind>_<index>.
set spare_kinds {
    nand2 {NAND2x1_ASAP7_75t_R  2}
    nor2  {NOR2x1_ASAP7_75t_R   2}
    inv   {INVx1_ASAP7_75t_R    2}
    aoi22 {AOI22x1_ASAP7_75t_R  2}
    oai22 {OAI22x1_ASAP7_75t_R  2}
    xor2  {XOR2x1_ASAP7_75t_R   1}
    bufx2 {BUFx2_ASAP7_75t_R    1}
    bufx8 {BUFx8_ASAP7_75t_R    1}
    sdf   {SDFHx1_ASAP7_75t_L   1}
    tie   {TIELOx1_ASAP7_75t_R  4}
}
set area_limit 3.0
set reach_limit 30.0
set extent_limit 10.0
set tie_fanout 10
set grid_pitch 1.0

read_views
set design $::env(CHECK_DEF)
set started [clock milliseconds]
read_def $design
puts [format "read %s in %.1f s" $design [expr {([clock milliseconds] - $started) / 1000.0}]]
set block [ord::get_db_block]

set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]
proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

# RESULTS
# A rule whose check stops with an error counts as failed.
set passed 0
set failed 0
proc rule {name body} {
    global passed failed
    if {[catch {uplevel 1 $body} result]} {
        say "FAIL $name: $result"
        incr failed
    } else {
        say "PASS $name: $result"
        incr passed
    }
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc box {object} {
    set shape [$object getBBox]
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc is_supply {object} {
    expr {[$object getSigType] in {POWER GROUND}}
}

proc first {items} {
    set shown [join [lrange $items 0 4] "; "]
    if {[llength $items] > 5} { append shown "; ... ([llength $items] in all)" }
    return $shown
}

rule spare_masters {
    set missing {}
    set group_size 0
    dict for {kind entry} $spare_kinds {
        lassign $entry master count
        if {[[ord::get_db] findMaster $master] eq "NULL"} { lappend missing "$master ($kind)" }
        incr group_size $count
    }
    if {[llength $missing]} { error "not in the libraries: [join $missing {, }]" }
    format "%d kinds, %d cells a group" [dict size $spare_kinds] $group_size
}

# INSTANCES
# Fillers make up most of a routed DEF, so each master is classed once.
set macros {}
set spares {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists class($master)]} {
        set name [$master getName]
        if {[$master isBlock]} {
            set class($master) macro
        } elseif {[string match FILLER* $name] || [string match TAPCELL* $name]} {
            set class($master) physical
        } else {
            set class($master) cell
        }
        set area_of($master) [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
    switch $class($master) {
        macro { lappend macros $inst }
        cell {
            if {[$inst isPlaced]} { set cell_area [expr {$cell_area + $area_of($master)}] }
            if {[string match spare_* [$inst getName]]} { lappend spares $inst }
        }
    }
}

# NAMES
set groups [dict create]
set unknown {}
foreach inst $spares {
    set name [$inst getName]
    if {[regexp {^spare_g(\d+)_tie\d+$} $name -> group]} {
        dict set groups $group $name $inst
    } elseif {[regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $name -> group kind] && $kind ne "tie" && [dict exists $spare_kinds $kind]} {
        dict set groups $group $name $inst
    } else {
        lappend unknown $name
        if {[regexp {^spare_g(\d+)_} $name -> group]} { dict set groups $group $name $inst }
    }
}

rule spare_names {
    if {[llength $unknown]} { error "spare cells of no known kind: [first $unknown]" }
    format "%d spare cells named by group and kind" [llength $spares]
}

# COMPLETE GROUPS
proc kind_of {name} {
    if {[regexp {^spare_g\d+_tie\d+$} $name]} { return tie }
    if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} $name -> kind]} { return $kind }
    return ""
}

set complete {}
set faults {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set wanted {}
    set problems {}
    dict for {kind entry} $spare_kinds {
        lassign $entry master count
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$kind eq "tie" ? "spare_g${group}_tie$index" : "spare_g${group}_${kind}_$index"}]
            lappend wanted $name
            if {![dict exists $members $name]} {
                lappend problems "no $name"
                continue
            }
            set inst [dict get $members $name]
            if {[[$inst getMaster] getName] ne $master} { lappend problems "$name is [[$inst getMaster] getName]" }
            if {![$inst isPlaced]} { lappend problems "$name is not placed" }
        }
    }
    foreach name [dict keys $members] {
        if {$name ni $wanted} { lappend problems "extra $name" }
    }
    if {[llength $problems]} {
        lappend faults "g$group: [join [lrange $problems 0 2] {, }]"
    } else {
        lappend complete $group
    }
}

say "spare cells of $design"
say [format "%-6s %-22s %9s %7s %9s" kind master per_group cells complete]
dict for {kind entry} $spare_kinds {
    lassign $entry master count
    set cells 0
    set in_complete 0
    dict for {group members} $groups {
        foreach name [dict keys $members] {
            if {[kind_of $name] ne $kind} continue
            incr cells
            if {$group in $complete} { incr in_complete }
        }
    }
    say [format "%-6s %-22s %9d %7d %9d" $kind $master $count $cells $in_complete]
}
say [format "%-6s %-22s %9s %7d" all "" "" [llength $spares]]

rule spare_groups {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $faults]} {
        error "[llength $faults] of [dict size $groups] groups incomplete: [first $faults]"
    }
    format "%d groups, all complete" [dict size $groups]
}

# AREA
rule spare_area {
    if {$cell_area <= 0.0} { error "no placed standard cells" }
    set spare_area 0.0
    foreach inst $spares {
        if {[$inst isPlaced]} { set spare_area [expr {$spare_area + $area_of([$inst getMaster])}] }
    }
    set share [expr {100.0 * $spare_area / $cell_area}]
    set result [format "%.2f um2 of spare cells, %.2f%% of %.1f um2 of standard cells, limit %.1f%%" \
        $spare_area $share $cell_area $area_limit]
    if {$share > $area_limit} { error $result }
    set result
}

# EXTENT
say [format "%-6s %5s %-10s %9s %9s %9s" group cells state x_um y_um extent_um]
set centres {}
set wide {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set corners {}
    dict for {name inst} [dict get $groups $group] {
        if {[$inst isPlaced]} { lappend corners [box $inst] }
    }
    set state [expr {$group in $complete ? "complete" : "incomplete"}]
    set members [dict size [dict get $groups $group]]
    if {![llength $corners]} {
        say [format "%-6s %5d %-10s %9s %9s %9s" g$group $members $state - - -]
        continue
    }
    set x1 [tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 3}]]
    set extent [um [expr {max($x2 - $x1, $y2 - $y1)}]]
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$group in $complete} { dict set centres $group [list $x $y] }
    if {$extent > $extent_limit} { lappend wide [format "g%s %.2f um" $group $extent] }
    say [format "%-6s %5d %-10s %9.2f %9.2f %9.2f" g$group $members $state [um $x] [um $y] $extent]
}

rule spare_extent {
    if {![dict size $groups]} { error "no groups" }
    if {[llength $wide]} { error "groups wider than $extent_limit um: [first $wide]" }
    format "every group within %.1f um" $extent_limit
}

# REACH
# The core is cut into cells of grid_pitch. A cell is open when its centre
# lies in a row, off placement blockages and off the macros and their
# halos. Grid values: -1 closed, -2 open and not yet reached, else the
# number of steps from the nearest complete group.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set pitch [ord::microns_to_dbu $grid_pitch]
set half [expr {$pitch / 2}]
set columns [expr {($core_x2 - $core_x1 + $pitch - 1) / $pitch}]
set lines [expr {($core_y2 - $core_y1 + $pitch - 1) / $pitch}]
set grid [lrepeat [expr {$columns * $lines}] -1]

# Grid indices whose centres lie in [low, high), clamped to the grid.
proc span {low high origin count} {
    global pitch half
    set first [expr {-(($origin + $half - $low) / $pitch)}]
    set last [expr {-(($origin + $half - $high) / $pitch) - 1}]
    list [expr {max($first, 0)}] [expr {min($last, $count - 1)}]
}

proc mark {area value} {
    global grid columns lines core_x1 core_y1
    lassign $area x1 y1 x2 y2
    lassign [span $x1 $x2 $core_x1 $columns] first_column last_column
    lassign [span $y1 $y2 $core_y1 $lines] first_line last_line
    for {set line $first_line} {$line <= $last_line} {incr line} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            lset grid [expr {$line * $columns + $column}] $value
        }
    }
}

proc centre_of {cell} {
    global columns pitch half core_x1 core_y1
    format "(%.1f %.1f)" [um [expr {$core_x1 + ($cell % $columns) * $pitch + $half}]] \
        [um [expr {$core_y1 + ($cell / $columns) * $pitch + $half}]]
}

# The open cell nearest to a closed one, ring by ring of Manhattan steps.
proc nearest_open {column line} {
    global grid columns lines
    for {set radius 1} {$radius < $columns + $lines} {incr radius} {
        for {set step -$radius} {$step <= $radius} {incr step} {
            set rise [expr {$radius - abs($step)}]
            foreach other_line [lsort -unique [list [expr {$line - $rise}] [expr {$line + $rise}]]] {
                set other_column [expr {$column + $step}]
                if {$other_column < 0 || $other_column >= $columns || $other_line < 0 || $other_line >= $lines} continue
                set cell [expr {$other_line * $columns + $other_column}]
                if {[lindex $grid $cell] != -1} { return $cell }
            }
        }
    }
    return -1
}

rule spare_reach {
    set started [clock milliseconds]
    if {$columns <= 0 || $lines <= 0} { error "the core area is empty" }
    foreach row [$block getRows] {
        mark [box $row] -2
    }
    foreach blockage [$block getBlockages] {
        mark [box $blockage] -1
    }
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst $macros {
        lassign [box $inst] x1 y1 x2 y2
        mark [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] -1
    }
    set open [llength [lsearch -all -exact -integer $grid -2]]
    if {!$open} { error "no open cell in the core" }

    set queue {}
    dict for {group centre} $centres {
        lassign $centre x y
        set column [expr {min(max(($x - $core_x1) / $pitch, 0), $columns - 1)}]
        set line [expr {min(max(($y - $core_y1) / $pitch, 0), $lines - 1)}]
        set cell [expr {$line * $columns + $column}]
        if {[lindex $grid $cell] == -1} { set cell [nearest_open $column $line] }
        if {$cell >= 0 && [lindex $grid $cell] == -2} {
            lset grid $cell 0
            lappend queue $cell
        }
    }

    # SEARCH
    set size [llength $grid]
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        set next [expr {[lindex $grid $cell] + 1}]
        set column [expr {$cell % $columns}]
        set neighbours {}
        if {$column > 0} { lappend neighbours [expr {$cell - 1}] }
        if {$column < $columns - 1} { lappend neighbours [expr {$cell + 1}] }
        if {$cell >= $columns} { lappend neighbours [expr {$cell - $columns}] }
        if {$cell + $columns < $size} { lappend neighbours [expr {$cell + $columns}] }
        foreach neighbour $neighbours {
            if {[lindex $grid $neighbour] == -2} {
                lset grid $neighbour $next
                lappend queue $neighbour
            }
        }
    }
    puts [format "spare_reach: %d x %d grid, %d open cells, %d seeds, %.2f s" \
        $columns $lines $open [dict size $centres] [expr {([clock milliseconds] - $started) / 1000.0}]]

    set unreached [lsearch -all -exact -integer $grid -2]
    if {![dict size $centres]} { error "no complete group to reach from, $open open cells of $grid_pitch um" }
    set steps [tcl::mathfunc::max {*}$grid]
    set farthest [centre_of [lsearch -exact -integer $grid $steps]]
    set distance [expr {$steps * $grid_pitch}]
    set result [format "farthest open cell %.1f um from a complete group, at %s um, %d open cells of %.1f um, limit %.1f um" \
        $distance $farthest $open $grid_pitch $reach_limit]
    if {[llength $unreached]} {
        error "[llength $unreached] open cells out of reach, such as [centre_of [lindex $unreached 0]] um, $result"
    }
    if {$distance > $reach_limit} { error $result }
    set result
}

# TIE-OFF
# A spare input must sit on a net that a tie of its own group drives and
# that reaches nothing but inputs of that group.
proc tie_net_fault {net group} {
    if {[is_supply $net]} { return "on supply [$net getName]" }
    if {[llength [$net getBTerms]]} { return "[$net getName] reaches a port" }
    set ties 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            if {![string match spare_g${group}_* $name]} { return "[$net getName] also reaches $pin" }
        } elseif {[regexp "^spare_g${group}_tie\\d+\$" $name]} {
            incr ties
        } else {
            return "[$net getName] is driven by $pin"
        }
    }
    if {$ties != 1} { return "[$net getName] has $ties ties of g$group" }
    return ""
}

set floating {}
set elsewhere {}
set connected {}
set loaded {}
set most_loads 0
foreach inst $spares {
    set name [$inst getName]
    set group ""
    regexp {^spare_g(\d+)_} $name -> group
    set is_tie [regexp {^spare_g\d+_tie\d+$} $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend floating $pin
                continue
            }
            if {![info exists net_fault($net,$group)]} { set net_fault($net,$group) [tie_net_fault $net $group] }
            if {$net_fault($net,$group) ne ""} { lappend elsewhere "$pin, $net_fault($net,$group)" }
        } elseif {$is_tie} {
            if {$net eq "NULL"} continue
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            set most_loads [expr {max($most_loads, $loads)}]
            if {$loads > $tie_fanout} { lappend loaded "$pin drives $loads pins" }
        } elseif {$net ne "NULL"} {
            if {[is_supply $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend connected "$pin on [$net getName]"
            }
        }
    }
}

rule spare_inputs {
    if {![llength $spares]} { error "no spare cells" }
    set faults {}
    if {[llength $floating]} { lappend faults "floating: [first $floating]" }
    if {[llength $elsewhere]} { lappend faults "not tied by their own group: [first $elsewhere]" }
    if {[llength $faults]} { error [join $faults "; "] }
    format "every input tied low by a tie of its own group"
}

rule spare_outputs {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $connected]} { error "outputs connected: [first $connected]" }
    format "every output open"
}

rule tie_fanout {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $loaded]} { error "ties over $tie_fanout loads: [first $loaded]" }
    format "at most %d loads a tie, limit %d" $most_loads $tie_fanout
}

say "check_spares: $passed passed, $failed failed, [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
