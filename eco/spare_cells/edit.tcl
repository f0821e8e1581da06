source flow/settings.tcl
source flow/timing_reports.tcl
source eco/spare_cells/groups.tcl
set start_build $::env(START_BUILD)
set build $::env(SPARE_BUILD)
set reports $build/reports
file mkdir $reports

read_corner_libraries
read_db $start_build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# FREE AREA
# A grid of 1 um over the core. A square is open where its centre lies on a
# row; rows are already cut around the macros and their halos, the SRAM pin
# keep-outs and the wire strip, which a fix can't wire across on M1 to M4.
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set pitch [ord::microns_to_dbu 1.0]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
array set open {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set first_line [expr {max(0, int(ceil(double([$box yMin] - $origin_y) / $pitch - 0.5)))}]
    set last_line [expr {min($lines - 1, int(ceil(double([$box yMax] - $origin_y) / $pitch - 0.5)) - 1)}]
    set first_column [expr {max(0, int(ceil(double([$box xMin] - $origin_x) / $pitch - 0.5)))}]
    set last_column [expr {min($columns - 1, int(ceil(double([$box xMax] - $origin_x) / $pitch - 0.5)) - 1)}]
    for {set line $first_line} {$line <= $last_line} {incr line} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set open([expr {$line * $columns + $column}]) 1
        }
    }
}
set closed_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach box $closed_boxes {
    lassign $box x1 y1 x2 y2
    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {$origin_y + ($line + 0.5) * $pitch}]
        if {$y < $y1 || $y > $y2} continue
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$origin_x + ($column + 0.5) * $pitch}]
            if {$x >= $x1 && $x <= $x2} {
                unset -nocomplain open([expr {$line * $columns + $column}])
            }
        }
    }
}
puts "spare: [array size open] of [expr {$columns * $lines}] squares of 1 um open"

# Distance in whole micrometres from the nearest of the given squares, in
# steps along the rows and across them, over open squares only.
proc reach {sources} {
    global open columns lines distance
    array unset distance
    set queue {}
    foreach square $sources {
        set distance($square) 0
        lappend queue $square
    }
    set head 0
    while {$head < [llength $queue]} {
        set square [lindex $queue $head]
        incr head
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

# A group fits where a window of group_window um around its centre is open.
proc fits {square} {
    global open columns lines group_window
    lassign $group_window width height
    set column [expr {$square % $columns}]
    set line [expr {$square / $columns}]
    set half_width [expr {$width / 2}]
    set half_height [expr {$height / 2}]
    for {set y [expr {$line - $half_height}]} {$y <= $line + $half_height} {incr y} {
        for {set x [expr {$column - $half_width}]} {$x <= $column + $half_width} {incr x} {
            if {$x < 0 || $y < 0 || $x >= $columns || $y >= $lines} { return 0 }
            if {![info exists open([expr {$y * $columns + $x}])]} { return 0 }
        }
    }
    return 1
}

# The nearest square, in plain distance, where a group fits.
proc nearest_fit {column line} {
    global columns lines
    for {set radius 0} {$radius < [expr {max($columns, $lines)}]} {incr radius} {
        set best ""
        set best_distance 1e9
        for {set y [expr {$line - $radius}]} {$y <= $line + $radius} {incr y} {
            for {set x [expr {$column - $radius}]} {$x <= $column + $radius} {incr x} {
                if {max(abs($x - $column), abs($y - $line)) != $radius} continue
                if {$x < 0 || $y < 0 || $x >= $columns || $y >= $lines} continue
                set square [expr {$y * $columns + $x}]
                set d [expr {hypot($x - $column, $y - $line)}]
                if {$d < $best_distance && [fits $square]} {
                    set best $square
                    set best_distance $d
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "no room for a group near square $column $line"
}

# GROUP SITES
# A diamond lattice covers the core within plan_reach in Manhattan steps.
# A point in a macro, a halo or the strip moves to the nearest room for a
# group. Groups are then added at the farthest open square until none lies
# beyond plan_reach: the pin channels between the buffer banks are closed
# on three sides, and no lattice reaches their floors.
set spacing [expr {int($plan_reach)}]
set sites {}
set index 0
for {set line 0} {$line < $lines + $spacing} {incr line $spacing} {
    for {set column [expr {($index % 2) * $spacing}]} {$column < $columns + $spacing} {incr column [expr {2 * $spacing}]} {
        set square [nearest_fit [expr {min($column, $columns - 1)}] [expr {min($line, $lines - 1)}]]
        if {$square ni $sites} {
            lappend sites $square
        }
    }
    incr index
}
set lattice_groups [llength $sites]
reach $sites
set added_groups 0
while 1 {
    lassign [farthest] square worst
    if {$worst <= $plan_reach} break
    lappend sites [nearest_fit [expr {$square % $columns}] [expr {$square / $columns}]]
    puts "spare: group added for square [expr {$square % $columns}] [expr {$square / $columns}] at $worst um"
    incr added_groups
    reach $sites
}
puts "spare: $lattice_groups groups on the lattice, $added_groups added at the farthest square, largest planned distance $worst um"

# Groups are numbered from the south-west corner, row by row.
set sites [lsort -command {apply {{a b} {
    set columns $::columns
    set order [expr {$a / $columns - $b / $columns}]
    if {$order == 0} { set order [expr {$a % $columns - $b % $columns}] }
    return $order
}}} $sites]

if {[info exists ::env(SPARE_PLAN_ONLY)]} {
    foreach square $sites {
        puts "site [expr {$square % $columns}] [expr {$square / $columns}]"
    }
    exit
}

# GLOBAL ROUTES
# The routed database keeps no global routes, so every net is routed
# globally again, as the flow did before detailed routing. Wires stay.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route
remove_fillers
global_route -start_incremental

# GROUPS
# Each cell starts at its group's centre. With every start cell locked, the
# legalizer takes each to the nearest free site.
set spare_insts {}
set group 0
set plan [open $reports/spare_plan.rpt w]
puts $plan [format "%-6s %9s %9s" group x_um y_um]
foreach square $sites {
    set x [expr {$origin_x + ($square % $columns) * $pitch + $pitch / 2}]
    set y [expr {$origin_y + ($square / $columns) * $pitch + $pitch / 2}]
    puts $plan [format "%-6s %9.2f %9.2f" g$group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set members($group) {}
    foreach {kind master count} $group_cells {
        set of_kind($kind) {}
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_g${group}_${kind}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend of_kind($kind) $inst
            lappend members($group) $inst
        }
    }
    for {set tie 0} {$tie < [llength $group_ties]} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster $tie_master] spare_g${group}_tie$tie]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend members($group) $inst
        set net [odb::dbNet_create $block spare_g${group}_tie${tie}_net]
        [$inst findITerm $tie_pin] connect $net
        foreach kind [lindex $group_ties $tie] {
            foreach load $of_kind($kind) {
                foreach iterm [$load getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
            }
        }
    }
    lappend spare_insts {*}$members($group)
    incr group
}
close $plan
foreach inst $spare_insts {
    set is_spare($inst) 1
}
global_connect

# LEGAL SITES
set held {}
foreach inst [$block getInsts] {
    if {[info exists is_spare($inst)]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        lappend held [list $inst $status [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved 0
foreach entry $held {
    lassign $entry inst status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "$moved start cells moved"
}
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}

# Every input is tied and every output open.
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
        if {[$iterm isOutputSignal] && ![string match *_tie* [$inst getName]] && [$iterm getNet] ne "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is connected"
        }
    }
}

# Extent of each group, the larger side of its cells' bounding box.
set out [open $reports/spare_groups.rpt w]
puts $out [format "%-6s %5s %9s %9s %9s" group cells x_um y_um extent_um]
set largest 0
for {set group 0} {$group < [llength $sites]} {incr group} {
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    foreach inst $members($group) {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set extent [ord::dbu_to_microns [expr {max($x2 - $x1, $y2 - $y1)}]]
    set largest [expr {max($largest, $extent)}]
    puts $out [format "%-6s %5d %9.2f %9.2f %9.2f" g$group [llength $members($group)] \
        [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]] $extent]
}
puts $out ""
puts $out "groups          [llength $sites]"
puts $out "lattice groups  $lattice_groups"
puts $out "added groups    $added_groups"
puts $out "cells           [llength $spare_insts]"
puts $out "largest extent  $largest um"
close $out
puts "spare: [llength $sites] groups, [llength $spare_insts] cells, largest group extent $largest um"
write_db $build/spare_place.odb

# TIE NETS
global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt
write_db $build/spare_tied.odb
