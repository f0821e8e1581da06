source flow/settings.tcl
set build $::env(FIX_BUILD)
set reports $build/reports

# SCRATCH SESSION
# The router rips up neighbours and clock trunks whatever their wire type,
# so this session, read from the DEF, holds every other net as a special net
# with its shapes as special wires. Only the nets of the fix are routed here,
# and their wiring goes back into the edited DEF afterwards.
read_views
read_def $build/fix_cut.def
set block [ord::get_db_block]

set routed {}
set tapped {}
set input [open $build/fix_nets.txt]
foreach line [split [string trim [read $input]] "\n"] {
    lassign $line kind name
    if {$kind eq "tapped"} {
        lappend tapped $name
    } elseif {$kind in {new afresh}} {
        lappend routed $name
    }
}
close $input

proc copy_to_special {net {with_m1 1}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
            if {$with_m1 || [$layer getName] ne "M1"} {
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set x [expr {[$box xMin] - [$via_box xMin]}]
        set y [expr {[$box yMin] - [$via_box yMin]}]
        if {$with_m1} {
            odb::dbSBox_create $swire $via $x $y NONE
            continue
        }
        foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {[$layer getName] eq "M1"} continue
            odb::dbSBox_create $swire $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# HELD NETS
set held 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [lsearch -exact $routed $name] >= 0 || [lsearch -exact $tapped $name] >= 0} {
        continue
    }
    copy_to_special $net
    $net setSpecial
    incr held
}
puts "scratch: $held nets held"

# TAPPED NETS
# A tapped net keeps its wiring as special wires of its own, and in this
# session its pins are the new spare inputs and a pin on its M2 to M4 wiring
# nearest to them. The branch is routed between the two.
set tap_half [ord::microns_to_dbu 0.25]
set tap_report [open $reports/fix_taps.rpt w]
foreach name $tapped {
    set net [$block findNet $name]
    set spare_pins {}
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            lappend spare_pins $iterm
        }
    }
    if {![llength $spare_pins]} {
        error "tapped net $name has no spare pin"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $spare_pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set target_x [expr {$sum_x / [llength $spare_pins]}]
    set target_y [expr {$sum_y / [llength $spare_pins]}]

    set best ""
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M2 M3 M4}} continue
        set box [$shape getBox]
        set x [expr {min(max($target_x, [$box xMin]), [$box xMax])}]
        set y [expr {min(max($target_y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $layer $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$best eq ""} {
        error "tapped net $name has no wire on M2 to M4"
    }
    lassign $best distance layer x y x1 y1 x2 y2
    puts $tap_report [format "%s %s %.3f %.3f %.2f" $name $layer [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]

    # Its M1 shapes stay out: they lie on pins that leave the net in this
    # session, and the new wires keep off M1.
    copy_to_special $net 0
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $spare_pins $iterm] < 0} {
            $iterm disconnect
        }
    }
    set bterm [odb::dbBTerm_create $net ${name}_tap]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] \
        [expr {max($x1, $x - $tap_half)}] [expr {max($y1, $y - $tap_half)}] \
        [expr {min($x2, $x + $tap_half)}] [expr {min($y2, $y + $tap_half)}]
    $bpin setPlacementStatus FIRM
}
close $tap_report

# ROUTE
# The fix stays on M2 to M4, so that it re-makes only the lower masks.
set_routing_layers -signal M2-M4
global_route -guide_file $build/fix_route.guide -verbose
detailed_route -output_drc $reports/fix_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_db $build/fix_scratch.odb
write_def $build/fix_scratch.def
