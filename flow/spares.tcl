source flow/settings.tcl
source eco/spare_cells/groups.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_libraries
read_db $build/place.odb
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

estimate_parasitics -placement
set slack_before [list [worst_slack -max] [total_negative_slack -max]]

# GROUP LAYOUT
# In release 1.2 the ties were legalized apart from their loads, and at g33
# their wires ran over the outputs of other spares, which then had no access
# point with every other net held. Here each tie abuts its loads: one on each
# side, turned so that its inputs face the tie (every spare has its inputs
# left of its output), and one straight above and below. A tie wire then
# crosses no other cell. Ties serve cells by place, each at most ten inputs.
set group_layout {
    aoi22_0 tie1 left
    tie1    tie1 -
    aoi22_1 tie1 right
    inv_1   tie1 above
    oai22_0 tie2 left
    tie2    tie2 -
    oai22_1 tie2 right
    xor2_0  tie2 above
    nand2_0 tie3 left
    tie3    tie3 -
    nand2_1 tie3 right
    nor2_0  tie3 above
    nor2_1  tie3 below
    inv_0   tie0 left
    tie0    tie0 -
    sdf_0   tie0 right
    bufx8_0 tie0 above
    bufx2_0 tie0 below
}

# Same mix as groups.tcl
foreach {kind master count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
        set master_of(${kind}_$index) $master
    }
}
for {set tie 0} {$tie < [llength $group_ties]} {incr tie} {
    set master_of(tie$tie) $tie_master
}
set laid {}
foreach {cell tie side} $group_layout {
    if {![info exists master_of($cell)]} {
        error "$cell of the group layout is not in groups.tcl"
    }
    lappend laid $cell
}
if {[lsort $laid] ne [lsort [array names master_of]]} {
    error "the group layout does not hold the mix of groups.tcl"
}

# Slots: row, first site, mirrored
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {cell tie side} $group_layout {
    set width_of($cell) [expr {[[$db findMaster $master_of($cell)] getWidth] / $site_width}]
}
set run 0
foreach {cell tie side} $group_layout {
    switch $side {
        left {
            set slot($cell) [list 0 $run 1]
            incr run $width_of($cell)
        }
        - {
            set slot($cell) [list 0 $run 0]
            set tie_site($tie) $run
            incr run $width_of($cell)
        }
        right {
            set slot($cell) [list 0 $run 0]
            incr run $width_of($cell)
        }
        above { set slot($cell) [list 1 $tie_site($tie) 0] }
        below { set slot($cell) [list -1 $tie_site($tie) 0] }
    }
}
set group_sites $run

# Inputs per tie
set tie_limit 10
foreach {cell tie side} $group_layout {
    if {$side eq "-"} continue
    set inputs 0
    foreach mterm [[$db findMaster $master_of($cell)] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    dict incr tie_inputs $tie $inputs
}
dict for {tie inputs} $tie_inputs {
    if {$inputs > $tie_limit} { error "$tie serves $inputs inputs" }
}

# FREE AREA
# Squares of 1 um, open where the centre lies on a row and off the macros,
# their halos and the placement blockages.
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set pitch [ord::microns_to_dbu 1.0]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]

proc squares_in {x1 y1 x2 y2} {
    global origin_x origin_y pitch columns lines
    list [expr {max(0, int(ceil(double($x1 - $origin_x) / $pitch - 0.5)))}] \
        [expr {max(0, int(ceil(double($y1 - $origin_y) / $pitch - 0.5)))}] \
        [expr {min($columns - 1, int(ceil(double($x2 - $origin_x) / $pitch - 0.5)) - 1)}] \
        [expr {min($lines - 1, int(ceil(double($y2 - $origin_y) / $pitch - 0.5)) - 1)}]
}

array set open {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [squares_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]] first_column first_line last_column last_line
    for {set line $first_line} {$line <= $last_line} {incr line} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set open([expr {$line * $columns + $column}]) 1
        }
    }
}
set closed {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach box $closed {
    lassign $box x1 y1 x2 y2
    lassign [squares_in $x1 $y1 [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]] first_column first_line last_column last_line
    for {set line $first_line} {$line <= $last_line} {incr line} {
        set y [expr {$origin_y + ($line + 0.5) * $pitch}]
        if {$y < $y1 || $y > $y2} continue
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set x [expr {$origin_x + ($column + 0.5) * $pitch}]
            if {$x >= $x1 && $x <= $x2} {
                unset -nocomplain open([expr {$line * $columns + $column}])
            }
        }
    }
}
puts "spares: [array size open] of [expr {$columns * $lines}] squares of 1 um open"

# Steps over open squares
proc reach {sources} {
    global open columns lines distance
    array unset distance
    set queue {}
    foreach square $sources {
        set distance($square) 0
        lappend queue $square
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set square [lindex $queue $head]
        set next [expr {$distance($square) + 1}]
        set column [expr {$square % $columns}]
        set neighbours {}
        if {$column > 0} { lappend neighbours [expr {$square - 1}] }
        if {$column < $columns - 1} { lappend neighbours [expr {$square + 1}] }
        if {$square >= $columns} { lappend neighbours [expr {$square - $columns}] }
        if {$square < ($lines - 1) * $columns} { lappend neighbours [expr {$square + $columns}] }
        foreach neighbour $neighbours {
            if {[info exists open($neighbour)] && ![info exists distance($neighbour)]} {
                set distance($neighbour) $next
                lappend queue $neighbour
            }
        }
    }
}

proc farthest {} {
    global open distance
    set worst -1
    set worst_square ""
    foreach square [lsort -integer [array names open]] {
        if {![info exists distance($square)]} {
            return [list $square 1e9]
        }
        if {$distance($square) > $worst} {
            set worst $distance($square)
            set worst_square $square
        }
    }
    return [list $worst_square $worst]
}

# Room for a whole group window
proc fits {square} {
    global open columns lines group_window
    lassign $group_window width height
    set column [expr {$square % $columns}]
    set line [expr {$square / $columns}]
    for {set y [expr {$line - $height / 2}]} {$y <= $line + $height / 2} {incr y} {
        for {set x [expr {$column - $width / 2}]} {$x <= $column + $width / 2} {incr x} {
            if {$x < 0 || $y < 0 || $x >= $columns || $y >= $lines} { return 0 }
            if {![info exists open([expr {$y * $columns + $x}])]} { return 0 }
        }
    }
    return 1
}

proc nearest_fit {column line} {
    global columns lines
    for {set radius 0} {$radius < max($columns, $lines)} {incr radius} {
        set best ""
        set best_gap 1e9
        for {set y [expr {$line - $radius}]} {$y <= $line + $radius} {incr y} {
            for {set x [expr {$column - $radius}]} {$x <= $column + $radius} {incr x} {
                if {max(abs($x - $column), abs($y - $line)) != $radius} continue
                if {$x < 0 || $y < 0 || $x >= $columns || $y >= $lines} continue
                set square [expr {$y * $columns + $x}]
                set gap [expr {hypot($x - $column, $y - $line)}]
                if {$gap < $best_gap && [fits $square]} {
                    set best $square
                    set best_gap $gap
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    error "no room for a group near square $column $line"
}

# GROUP SITES
# Lattice points
set spacing [expr {int($plan_reach)}]
set sites {}
set index 0
for {set line 0} {$line < $lines + $spacing} {incr line $spacing} {
    for {set column [expr {($index % 2) * $spacing}]} {$column < $columns + $spacing} {incr column [expr {2 * $spacing}]} {
        set square [nearest_fit [expr {min($column, $columns - 1)}] [expr {min($line, $lines - 1)}]]
        if {$square ni $sites} { lappend sites $square }
    }
    incr index
}
set lattice_groups [llength $sites]

# Groups at the farthest squares
reach $sites
set added_groups 0
while 1 {
    lassign [farthest] square worst
    if {$worst <= $plan_reach} break
    lappend sites [nearest_fit [expr {$square % $columns}] [expr {$square / $columns}]]
    incr added_groups
    reach $sites
}
set planned_reach $worst

# Numbered from the south-west, row by row
set sites [lsort -command {apply {{a b} {
    set order [expr {$a / $::columns - $b / $::columns}]
    if {$order == 0} { set order [expr {$a % $::columns - $b % $::columns}] }
    return $order
}}} $sites]
puts "spares: $lattice_groups groups on the lattice, $added_groups added, planned reach $planned_reach um"

# SITE MAP
# One list of sites for each row height: 0 free, 1 under a cell that may
# move, 2 off the rows or under a fixed cell, a macro or a blockage.
set site_count [expr {[$core dx] / $site_width}]
proc site_of {x} {
    global origin_x site_width
    expr {($x - $origin_x) / $site_width}
}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_orient($y) [$row getOrient]
    if {![info exists site_map($y)]} { set site_map($y) [lrepeat $site_count 2] }
    set first [site_of $x]
    set site_map($y) [lreplace $site_map($y) $first [expr {$first + [$row getSiteCount] - 1}] \
        {*}[lrepeat [$row getSiteCount] 0]]
}

# Closed sites stay closed
proc mark_sites {y first last value} {
    global site_map site_count
    for {set site [expr {max($first, 0)}]} {$site <= min($last, $site_count - 1)} {incr site} {
        if {$value == 2 || [lindex $site_map($y) $site] != 2} {
            lset site_map($y) $site $value
        }
    }
}

proc mark_box {x1 y1 x2 y2 value} {
    global site_map row_height origin_y site_width
    set first_row [expr {$origin_y + (($y1 - $origin_y) / $row_height) * $row_height}]
    for {set y $first_row} {$y < $y2} {incr y $row_height} {
        if {![info exists site_map($y)]} continue
        mark_sites $y [site_of $x1] [expr {[site_of [expr {$x2 + $site_width - 1}]] - 1}] $value
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]}]
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$movable ? 1 : 2}]
}
foreach box $closed {
    mark_box {*}$box 2
}

# Sites of cells in the way, -1 if closed
proc cost_of {y first count} {
    global site_map site_count
    if {![info exists site_map($y)] || $first < 0 || $first + $count > $site_count} { return -1 }
    set used 0
    foreach value [lrange $site_map($y) $first [expr {$first + $count - 1}]] {
        if {$value == 2} { return -1 }
        incr used $value
    }
    return $used
}

# SPOTS
# A group goes where it covers the fewest placed cells within spot_window
# of its planned square, the nearer spot on a tie, and within twice that
# where the window holds no spot. The reach is measured again from the
# placed groups.
set spot_window {3.0 1.1}

proc best_spot {centre_x centre_y scale} {
    global group_layout slot width_of site_width row_height origin_y group_sites spot_window
    set window_sites [expr {int($scale * [ord::microns_to_dbu [lindex $spot_window 0]] / $site_width)}]
    set window_rows [expr {int($scale * [ord::microns_to_dbu [lindex $spot_window 1]] / $row_height)}]
    set middle_row [expr {$origin_y + (($centre_y - $origin_y - $row_height / 2) / $row_height) * $row_height}]
    set middle_site [expr {[site_of $centre_x] - $group_sites / 2}]
    set best {}
    for {set step_y -$window_rows} {$step_y <= $window_rows} {incr step_y} {
        set y [expr {$middle_row + $step_y * $row_height}]
        for {set step_x -$window_sites} {$step_x <= $window_sites} {incr step_x} {
            set first [expr {$middle_site + $step_x}]
            set used 0
            foreach {cell tie side} $group_layout {
                lassign $slot($cell) row offset mirrored
                set cost [cost_of [expr {$y + $row * $row_height}] [expr {$first + $offset}] $width_of($cell)]
                if {$cost < 0} {
                    set used -1
                    break
                }
                incr used $cost
            }
            if {$used < 0} continue
            set key [list $used [expr {abs($step_x) * $site_width + abs($step_y) * $row_height}] $y $first]
            if {![llength $best] || [lindex $key 0] < [lindex $best 0] \
                    || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
                set best $key
            }
        }
    }
    return $best
}

# GROUPS
set mirror {R0 MY MY R0 MX R180 R180 MX}
set spare_insts {}
set tie_insts {}
set group 0
set plan [open $reports/spares.rpt w]
puts $plan [format "%-6s %9s %9s %9s %9s %6s" group plan_x_um plan_y_um x_um y_um moved_sites]
foreach square $sites {
    set centre_x [expr {$origin_x + ($square % $columns) * $pitch + $pitch / 2}]
    set centre_y [expr {$origin_y + ($square / $columns) * $pitch + $pitch / 2}]
    set spot [best_spot $centre_x $centre_y 1]
    if {![llength $spot]} {
        set spot [best_spot $centre_x $centre_y 2]
    }
    if {![llength $spot]} {
        error "no spot for group g$group near ([ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]) um"
    }
    lassign $spot used shift y first

    # Cells and ties
    set members($group) {}
    foreach {cell tie side} $group_layout {
        lassign $slot($cell) row offset mirrored
        set cell_y [expr {$y + $row * $row_height}]
        set inst [odb::dbInst_create $block [$db findMaster $master_of($cell)] spare_g${group}_$cell]
        set orient $row_orient($cell_y)
        if {$mirrored} { set orient [dict get $mirror $orient] }
        $inst setOrient $orient
        $inst setLocation [expr {$origin_x + ($first + $offset) * $site_width}] $cell_y
        $inst setPlacementStatus LOCKED
        mark_sites $cell_y [expr {$first + $offset}] [expr {$first + $offset + $width_of($cell) - 1}] 2
        lappend members($group) $inst
        if {$side eq "-"} {
            set net [odb::dbNet_create $block spare_g${group}_${tie}_net]
            [$inst findITerm $tie_pin] connect $net
            set tie_net($tie) $net
            lappend tie_insts $inst
        } else {
            lappend spare_insts $inst
        }
    }

    # Tie-off
    foreach {cell tie side} $group_layout {
        if {$side eq "-"} continue
        foreach iterm [[$block findInst spare_g${group}_$cell] getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net($tie) }
        }
    }

    set x_um [ord::dbu_to_microns [expr {$origin_x + $first * $site_width + $group_sites * $site_width / 2}]]
    set y_um [ord::dbu_to_microns [expr {$y + $row_height / 2}]]
    puts $plan [format "%-6s %9.2f %9.2f %9.2f %9.2f %6d" g$group [ord::dbu_to_microns $centre_x] \
        [ord::dbu_to_microns $centre_y] $x_um $y_um $used]
    incr group
}
global_connect

# LEGAL SITES
# Design cells give way
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held [list $inst {*}[$inst getLocation]]
    }
}
set spare_spots {}
foreach inst [concat $spare_insts $tie_insts] {
    lappend spare_spots [list $inst [$inst getLocation] [$inst getOrient]]
}
detailed_placement
check_placement -verbose

# Displacement
set moved 0
set moved_most 0
set moved_sum 0
foreach entry $held {
    lassign $entry inst x y
    lassign [$inst getLocation] new_x new_y
    set step [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$step} {
        incr moved
        incr moved_sum $step
        set moved_most [expr {max($moved_most, $step)}]
    }
}

# Spares unmoved and tied
foreach entry $spare_spots {
    lassign $entry inst location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "[$inst getName] moved"
    }
}
foreach inst [concat $spare_insts $tie_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
        if {[$iterm isOutputSignal] && $inst ni $tie_insts && [$iterm getNet] ne "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is connected"
        }
    }
}

# HOLD FOR LATER STEPS
# Repair must neither move nor resize a spare. A flop under dont_touch stops
# the tree builder, so the spare flops are only fixed in place; their clock
# pins sit on a tie net, which no tree reaches.
foreach inst [concat $spare_insts $tie_insts] {
    $inst setPlacementStatus FIRM
    if {![string match *_sdf_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# REPORT
estimate_parasitics -placement
set slack_after [list [worst_slack -max] [total_negative_slack -max]]

# Area by kind
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_g* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr by_kind [$master getName]
    }
}

# Reach from the placed groups
set centres {}
for {set index 0} {$index < $group} {incr index} {
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    foreach inst $members($index) {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set column [expr {int((($x1 + $x2) / 2 - $origin_x) / $pitch)}]
    set line [expr {int((($y1 + $y2) / 2 - $origin_y) / $pitch)}]
    set square [expr {$line * $columns + $column}]
    if {![info exists open($square)]} {
        error "the centre of group g$index lies on a closed square"
    }
    lappend centres $square
}
reach $centres
lassign [farthest] square placed_reach

puts $plan ""
puts $plan "groups            $group ($lattice_groups on the lattice, $added_groups added)"
puts $plan "spare cells       [llength $spare_insts] and [llength $tie_insts] ties"
dict for {master count} $by_kind {
    puts $plan [format "  %-22s %5d" $master $count]
}
puts $plan [format "spare area        %.2f um2, %.2f%% of %.1f um2 of standard cells" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $plan "reach             planned $planned_reach um, placed $placed_reach um, limit $spare_reach um (every kind in every group)"
puts $plan [format "cells moved       %d, at most %.3f um, %.1f um in all" $moved \
    [ord::dbu_to_microns $moved_most] [ord::dbu_to_microns $moved_sum]]
puts $plan [format "setup at SS       wns %.1f ps, tns %.1f ps before; wns %.1f ps, tns %.1f ps after" \
    {*}$slack_before {*}$slack_after]
close $plan
if {$placed_reach > $spare_reach} {
    error "a core square lies $placed_reach um from the nearest group, limit $spare_reach um"
}

write_db $build/spares.odb
write_def $build/spares.def
