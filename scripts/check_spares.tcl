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

# REACH MODE
# Release 1.2 holds the groups to reach_limit. Once spares are used, as from
# release 1.3 on, they can't be put back, so SPARE_REACH=report only reports
# the group reach.
set reach_mode [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : "limit"}]
if {$reach_mode ni {limit report}} {
    error "SPARE_REACH is '$reach_mode', not limit or report"
}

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

# A reported figure fails only when it can't be measured.
proc note {name body} {
    global failed
    if {[catch {uplevel 1 $body} result]} {
        say "FAIL $name: $result"
        incr failed
    } else {
        say "REPORT $name: $result"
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

# USED AND FREE
# A free spare has every input on a net that a tie of its own group drives
# and no load on its output. Any other spare is used. Ties are neither.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend pins [pin_name $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend pins [$bterm getName] }
    }
    return $pins
}

proc driver_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} { lappend pins [pin_name $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { lappend pins [$bterm getName] }
    }
    return $pins
}

proc tied_by_group {net group} {
    if {$net eq "NULL" || [is_supply $net]} { return 0 }
    foreach pin [driver_pins $net] {
        if {[regexp "^spare_g${group}_tie\\d+/" $pin]} { return 1 }
    }
    return 0
}

set used {}
set free {}
dict for {kind entry} $spare_kinds {
    set used_of($kind) {}
    set free_of($kind) {}
}
foreach group [dict keys $groups] {
    set used_in($group) {}
    set free_in($group) {}
}
foreach inst $spares {
    set name [$inst getName]
    set kind [kind_of $name]
    if {$kind in {tie ""} || ![dict exists $spare_kinds $kind]} continue
    regexp {^spare_g(\d+)_} $name -> group
    set tied 1
    set loads 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![tied_by_group $net $group]} { set tied 0 }
        } elseif {$net ne "NULL" && ![is_supply $net]} {
            incr loads [llength [load_pins $net]]
        }
    }
    set state [expr {$tied && !$loads ? "free" : "used"}]
    lappend $state $inst
    lappend ${state}_of($kind) $inst
    lappend ${state}_in($group) $inst
}

say "spare cells of $design"
if {$reach_mode eq "limit"} {
    say "reach mode: limit (SPARE_REACH), the group reach is held to $reach_limit um"
} else {
    say "reach mode: report (SPARE_REACH), the group reach is reported only"
}
say [format "%-6s %-22s %9s %7s %9s %5s %5s" kind master per_group cells complete used free]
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
    if {$kind eq "tie"} {
        say [format "%-6s %-22s %9d %7d %9d %5s %5s" $kind $master $count $cells $in_complete - -]
    } else {
        say [format "%-6s %-22s %9d %7d %9d %5d %5d" $kind $master $count $cells $in_complete \
            [llength $used_of($kind)] [llength $free_of($kind)]]
    }
}
say [format "%-6s %-22s %9s %7d %9s %5d %5d" all "" "" [llength $spares] "" [llength $used] [llength $free]]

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
say [format "%-6s %5s %-10s %5s %5s %9s %9s %9s" group cells state used free x_um y_um extent_um]
set centres {}
set wide {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set corners {}
    dict for {name inst} [dict get $groups $group] {
        if {[$inst isPlaced]} { lappend corners [box $inst] }
    }
    set state [expr {$group in $complete ? "complete" : "incomplete"}]
    set members [dict size [dict get $groups $group]]
    set counts [list [llength $used_in($group)] [llength $free_in($group)]]
    if {![llength $corners]} {
        say [format "%-6s %5d %-10s %5d %5d %9s %9s %9s" g$group $members $state {*}$counts - - -]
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
    say [format "%-6s %5d %-10s %5d %5d %9.2f %9.2f %9.2f" g$group $members $state {*}$counts [um $x] [um $y] $extent]
}

rule spare_extent {
    if {![dict size $groups]} { error "no groups" }
    if {[llength $wide]} { error "groups wider than $extent_limit um: [first $wide]" }
    format "every group within %.1f um" $extent_limit
}

# GRID
# The core is cut into cells of grid_pitch. A cell is open when its centre
# lies in a row, off placement blockages and off the macros and their
# halos. Grid values: -1 closed, -2 open and not yet reached, else the
# number of steps from the nearest start.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
set pitch [ord::microns_to_dbu $grid_pitch]
set half [expr {$pitch / 2}]
set columns [expr {($core_x2 - $core_x1 + $pitch - 1) / $pitch}]
set lines [expr {($core_y2 - $core_y1 + $pitch - 1) / $pitch}]
set grid [lrepeat [expr {max($columns, 0) * max($lines, 0)}] -1]
set open 0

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

rule spare_grid {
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
    format "%d x %d cells of %.1f um, %d open; macros %d, halo %.1f um, blockages %d" \
        $columns $lines $grid_pitch $open [llength $macros] $macro_halo [llength [$block getBlockages]]
}

# SEARCH
# Steps from the nearest of the given points, over open cells. A point in a
# closed cell starts from the open cell nearest to it. Returns the most
# steps, the cell where they are taken and the open cells out of reach.
proc walk {points} {
    global grid columns lines pitch core_x1 core_y1 open
    if {!$open} { error "no open cell to walk" }
    set start $grid
    set queue {}
    foreach point $points {
        lassign $point x y
        set column [expr {min(max(($x - $core_x1) / $pitch, 0), $columns - 1)}]
        set line [expr {min(max(($y - $core_y1) / $pitch, 0), $lines - 1)}]
        set cell [expr {$line * $columns + $column}]
        if {[lindex $grid $cell] == -1} { set cell [nearest_open $column $line] }
        if {$cell >= 0 && [lindex $grid $cell] == -2} {
            lset grid $cell 0
            lappend queue $cell
        }
    }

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
    set steps [tcl::mathfunc::max {*}$grid]
    set result [list $steps [lsearch -exact -integer $grid $steps] [lsearch -all -exact -integer $grid -2]]
    set grid $start
    return $result
}

proc centre_of_inst {inst} {
    lassign [box $inst] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# GROUP REACH
set reach_check [expr {$reach_mode eq "limit" ? "rule" : "note"}]
$reach_check spare_reach {
    set started [clock milliseconds]
    if {![dict size $centres]} { error "no complete group to reach from, $open open cells of $grid_pitch um" }
    lassign [walk [dict values $centres]] steps farthest unreached
    puts [format "spare_reach: %d seeds, %.2f s" [dict size $centres] [expr {([clock milliseconds] - $started) / 1000.0}]]
    set distance [expr {$steps * $grid_pitch}]
    set result [format "farthest open cell %.1f um from a complete group, at %s um, %d open cells of %.1f um" \
        $distance [centre_of $farthest] $open $grid_pitch]
    if {[llength $unreached]} {
        set result "[llength $unreached] open cells out of reach, such as [centre_of [lindex $unreached 0]] um, $result"
    }
    if {$reach_mode eq "limit"} {
        append result [format ", limit %.1f um" $reach_limit]
        if {[llength $unreached] || $distance > $reach_limit} { error $result }
    }
    set result
}

# FREE SPARE REACH
# From every open cell to the centre of the nearest free spare of each kind.
# Reported in both modes.
set kinds [lsearch -all -inline -not -exact [dict keys $spare_kinds] tie]
note free_reach {
    set started [clock milliseconds]
    if {!$open} { error "no open cell in the core" }
    say [format "%-6s %5s %12s  %s" kind free farthest_um "at_um"]
    set beyond {}
    foreach kind $kinds {
        set points {}
        foreach inst $free_of($kind) {
            if {[$inst isPlaced]} { lappend points [centre_of_inst $inst] }
        }
        if {![llength $points]} {
            say [format "%-6s %5d %12s  no free spare placed, beyond %.0f um" $kind 0 - $reach_limit]
            lappend beyond "$kind (none free)"
            continue
        }
        lassign [walk $points] steps farthest unreached
        set distance [expr {$steps * $grid_pitch}]
        set where [centre_of $farthest]
        if {[llength $unreached]} {
            say [format "%-6s %5d %12.1f  %s, %d open cells out of reach, such as %s, beyond %.0f um" \
                $kind [llength $points] $distance $where [llength $unreached] [centre_of [lindex $unreached 0]] $reach_limit]
            lappend beyond "$kind ([llength $unreached] cells out of reach)"
        } elseif {$distance > $reach_limit} {
            say [format "%-6s %5d %12.1f  %s, beyond %.0f um" $kind [llength $points] $distance $where $reach_limit]
            lappend beyond [format "%s (%.1f um)" $kind $distance]
        } else {
            say [format "%-6s %5d %12.1f  %s" $kind [llength $points] $distance $where]
        }
    }
    puts [format "free_reach: %d kinds, %.2f s" [llength $kinds] [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {[llength $beyond]} {
        format "nearest free spare beyond %.0f um for %s" $reach_limit [join $beyond ", "]
    } else {
        format "a free spare of every kind within %.0f um of every open cell" $reach_limit
    }
}

# TIE-OFF
# An input of a free spare must sit on a net that a tie of its own group
# drives and that reaches nothing but inputs of that group.
proc tie_net_fault {net group} {
    if {[llength [$net getBTerms]]} { return "[$net getName] reaches a port" }
    set ties 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin [pin_name $iterm]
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

set elsewhere {}
set connected {}
foreach inst $free {
    set name [$inst getName]
    regexp {^spare_g(\d+)_} $name -> group
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![info exists net_fault($net,$group)]} { set net_fault($net,$group) [tie_net_fault $net $group] }
            if {$net_fault($net,$group) ne ""} { lappend elsewhere "[pin_name $iterm], $net_fault($net,$group)" }
        } elseif {$net ne "NULL"} {
            if {[is_supply $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend connected "[pin_name $iterm] on [$net getName]"
            }
        }
    }
}

set loaded {}
set most_loads 0
foreach inst $spares {
    if {[kind_of [$inst getName]] ne "tie"} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[is_supply $mterm] || [$mterm getIoType] eq "INPUT" || $net eq "NULL"} continue
        if {[is_supply $net]} {
            lappend loaded "[pin_name $iterm] on supply [$net getName]"
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set most_loads [expr {max($most_loads, $loads)}]
        if {$loads > $tie_fanout} { lappend loaded "[pin_name $iterm] drives $loads pins" }
    }
}

rule spare_inputs {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $elsewhere]} { error "free spares not tied by their own group: [first $elsewhere]" }
    format "every input of %d free spares tied low by a tie of its own group" [llength $free]
}

rule spare_outputs {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $connected]} { error "outputs of free spares connected: [first $connected]" }
    format "every output of %d free spares open" [llength $free]
}

rule tie_fanout {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $loaded]} { error "ties over $tie_fanout loads: [first $loaded]" }
    format "at most %d loads a tie, limit %d" $most_loads $tie_fanout
}

# USED SPARES
# A used spare must drive a load, and each of its inputs must be on a net
# with a driver. A tie counts as one, as a used gate may keep an input tied.
if {[llength $used]} { say [format "%-24s %-22s %s" used master connections] }
set undriven {}
set unloaded {}
foreach inst $used {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} continue
        set pin [pin_name $iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend pins "[$mterm getName] open"
            if {[$mterm getIoType] eq "INPUT"} { lappend undriven "$pin floating" } else { lappend unloaded "$pin open" }
            continue
        }
        set net_name [$net getName]
        if {[is_supply $net]} {
            lappend pins "[$mterm getName] on supply $net_name"
            if {[$mterm getIoType] eq "INPUT"} { lappend undriven "$pin on supply $net_name" } else { lappend unloaded "$pin on supply $net_name" }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set drivers [driver_pins $net]
            if {[llength $drivers]} {
                lappend pins "[$mterm getName] on $net_name from [lindex $drivers 0]"
            } else {
                lappend pins "[$mterm getName] on $net_name, undriven"
                lappend undriven "$pin on $net_name, which has no driver"
            }
        } else {
            set loads [llength [load_pins $net]]
            lappend pins "[$mterm getName] on $net_name to $loads [expr {$loads == 1 ? "pin" : "pins"}]"
            if {!$loads} { lappend unloaded "$pin on $net_name, which has no load" }
        }
    }
    say [format "%-24s %-22s %s" $name [[$inst getMaster] getName] [join $pins ", "]]
}

rule used_outputs {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $unloaded]} { error "used spares driving no load: [first $unloaded]" }
    format "every output of %d used spares drives a load" [llength $used]
}

rule used_inputs {
    if {![llength $spares]} { error "no spare cells" }
    if {[llength $undriven]} { error "used spares with undriven inputs: [first $undriven]" }
    format "every input of %d used spares on a driven net" [llength $used]
}

say "check_spares: $passed passed, $failed failed, [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
