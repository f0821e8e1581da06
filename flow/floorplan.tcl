source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_views
read_libraries
read_verilog $::env(NETLIST)
link_design $top

# OUTLINE
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# The outline stays as the first synthesis set it; this netlist's own
# starting utilization shows how far the RTL has moved since.
set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set outline [open $reports/floorplan.rpt w]
puts $outline [format "core         %.2f x %.2f um" $core_width $core_height]
puts $outline [format "die          %.2f x %.2f um" [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
puts $outline [format "cells+macros %.1f um2" $netlist_area]
puts $outline [format "utilization  %.1f%% (outline set for %.0f%%)" [expr {100.0 * $netlist_area / ($core_width * $core_height)}] $target_utilization]
close $outline

# MACRO QUERIES
proc macros_of {master} {
    set names {}
    foreach cell [get_cells -filter "ref_name == $master" *] {
        lappend names [get_full_name $cell]
    }
    lsort -dictionary $names
}

proc macro_size {master} {
    set lef [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$lef getWidth]] [ord::dbu_to_microns [$lef getHeight]]
}

# Macro pins sit on M4 tracks (pitch 0.048) when the origin does, so y is
# snapped down to that pitch. x stays on the manufacturing grid.
proc place_on_grid {name x y orientation} {
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    set x [expr {round($x * 1000) / 1000.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# MATCH ARRAY
# Flush with the north and east edges, facing pairs around a logic channel.
# Units 0 to 3 face the west channel in two rows and units 4 to 7 the east
# one, since each group of four shares one key copy and write-data register.
# MY puts the pin edge east, R0 west. The two rows stand match_row_gap
# apart, because the read data pins at the foot of a north unit and the
# control pins at the head of the south one could not both be reached where
# the two abutted.
set rule_srams [macros_of fakeram7_64x256]
lassign [macro_size fakeram7_64x256] rule_width rule_height
set pairs [expr {([llength $rule_srams] + 3) / 4}]
set pair_width [expr {2 * $rule_width + $match_channel}]
set match_left [expr {$core_right - $pairs * $pair_width}]
set match_bottom [expr {$core_top - 2 * $rule_height - $match_row_gap}]
set index 0
foreach name $rule_srams {
    set pair [expr {$index / 4}]
    set row [expr {($index / 2) % 2}]
    set side [expr {$index % 2}]
    set x [expr {$match_left + $pair * $pair_width + $side * ($rule_width + $match_channel)}]
    set y [expr {$core_top - ($row + 1) * $rule_height - $row * $match_row_gap}]
    place_on_grid $name $x $y [lindex {MY R0} $side]
    incr index
}

# BUFFER ROW
# Flush with the south edge and east of centre, leaving the egress column on
# the east edge. Three facing pairs: bank 0 and 1, bank 2 and 3, then the ring
# SRAM and the chain table, nearest the egress. Instance order puts the four
# banks of the buffer manager ahead of the ring SRAM.
set row_masters [concat [macros_of fakeram_256x128] [macros_of fakeram7_256x32]]
set buffer_right [expr {$core_right - $egress_column}]
set row_width [expr {([llength $row_masters] / 2) * $buffer_channel}]
foreach name $row_masters {
    set row_width [expr {$row_width + [lindex [macro_size [get_property [get_cells $name] ref_name]] 0]}]
}
set buffer_left [expr {$buffer_right - $row_width}]
set buffer_top $core_bottom
set x $buffer_left
set side 0
foreach name $row_masters {
    lassign [macro_size [get_property [get_cells $name] ref_name]] width height
    place_on_grid $name $x $core_bottom [lindex {MY R0} $side]
    set x [expr {$x + $width + ($side ? 0.0 : $buffer_channel)}]
    set buffer_top [expr {max($buffer_top, $core_bottom + $height)}]
    set side [expr {1 - $side}]
}

# WIRE STRIP
# The strip under the south row of the match array, above the buffer row,
# carries wires only: the west channel opens into it, so no cell is placed
# there.
set south_row_right $match_left
foreach name $rule_srams {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    if {abs([ord::dbu_to_microns [$box yMin]] - $match_bottom) < 0.05} {
        set south_row_right [expr {max($south_row_right, [ord::dbu_to_microns [$box xMax]])}]
    }
}
set strip [list [expr {max($buffer_left, $match_left)}] [expr {$match_bottom - $strip_height}] \
    [expr {min($buffer_right, $south_row_right)}] $match_bottom]
create_blockage -region $strip

# PIN KEEP-OUTS
# The 64x256 carries a signal pin on every M4 track of its pin edge, and the
# router left shorts and spacing faults within 3 um of those edges where the
# channel cells stood at the halo. A strip of rule_pin_keepout in front of
# each such edge has no rows, so that the pins can be reached from above.
set row_cuts [list $strip]
foreach name $rule_srams {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
    if {[[[ord::get_db_block] findInst $name] getOrient] eq "MY"} {
        lappend row_cuts [list $x2 $y1 [expr {$x2 + $macro_halo + $rule_pin_keepout}] $y2]
    } else {
        lappend row_cuts [list [expr {$x1 - $macro_halo - $rule_pin_keepout}] $y1 $x1 $y2]
    }
}

# ROWS AND TAPS
# Rows under the strip and the pin keep-outs are cut as well, so that no tap
# or endcap lands there.
cut_rows -halo_width_x $macro_halo -halo_width_y $row_halo_y
set block [ord::get_db_block]
foreach cut $row_cuts {
    lassign [lmap value $cut {ord::microns_to_dbu $value}] cut_left cut_bottom cut_right cut_top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $cut_top || [$box yMax] <= $cut_bottom} continue
        if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
        set row_site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set before [expr {max(0, ($cut_left - $origin_x) / $step)}]
        set after_x [expr {$origin_x + int(ceil(double($cut_right - $origin_x) / $step)) * $step}]
        set after [expr {([$box xMax] - $after_x) / $step}]
        odb::dbRow_destroy $row
        if {$before > 0} {
            odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $before $step
        }
        if {$after > 0} {
            odb::dbRow_create $block ${name}_east $row_site $after_x $origin_y $orient HORIZONTAL $after $step
        }
    }
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $row_halo_y

# PINS
# Ingress and flow control leave on the north edge west of the match array,
# the stream on the east edge below it, the host bus on the south edge west of
# the buffer row, and test on the west edge. The SW clocks and the core reset
# are fixed first, beside the root muxes.
set die_top [expr {$core_top + $core_margin}]
set east_bottom $core_top
foreach name $rule_srams {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    if {[ord::dbu_to_microns [$box xMax]] > $core_right - 0.05} {
        set east_bottom [expr {min($east_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set regions [dict create \
    top "top:10-[expr {int($match_left - 2)}]" \
    right "right:10-[expr {int($east_bottom - 2)}]" \
    bottom "bottom:12-[expr {int($buffer_left - 2)}]" \
    left "left:16-[expr {int($die_top - 10)}]"]
# A layout that keeps a released block's pins (FLOW_PINS) gives each pin
# the shape that release has, since the pin placer's choice follows the
# netlist and moves pins when the netlist changes.
proc keep_pin {name layer x1 y1 x2 y2 status} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "keep_pin: no port $name" }
    if {$::pin_units != [$block getDbUnitsPerMicron]} {
        error "keep_pin: the pin list is in $::pin_units units a micron, the design in [$block getDbUnitsPerMicron]"
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    # The database calls DEF's FIXED status FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
}
if {[info exists ::env(FLOW_PINS)] && $::env(FLOW_PINS) ne ""} {
    source $::env(FLOW_PINS)
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "keep_pin: port [$bterm getName] has no pin in $::env(FLOW_PINS)"
        }
    }
} else {
    place_pin -pin_name core_clk -layer M4 -location {0 4.0} -force_to_die_boundary
    place_pin -pin_name core_rst_n -layer M4 -location {0 8.0} -force_to_die_boundary
    place_pin -pin_name hclk -layer M5 -location {4.0 0} -force_to_die_boundary
    dict for {side patterns} $pin_sides {
        set_io_pin_constraint -region [dict get $regions $side] -pin_names [get_ports $patterns]
    }
    # North and south pins keep to M5, because the M7 supply straps run out to
    # the die edge, where pins on M7 shorted to them.
    place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
}

# POWER GRID
source flow/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/floorplan.odb
