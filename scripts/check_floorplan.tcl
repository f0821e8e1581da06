source $::env(CHECK_SETTINGS)
read_views
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

# RESULTS
# A rule whose check stops with an error counts as failed.
proc rule {name body} {
    global passed failed
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: $result"
        incr failed
    } else {
        puts "PASS $name: $result"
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

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc grow {area margin} {
    lassign $area x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set halo [ord::microns_to_dbu $macro_halo]
set clearance [ord::microns_to_dbu $macro_pin_clearance]
set edge_gap [ord::microns_to_dbu $edge_clearance]

# OUTLINE
rule outline {
    set width [um [$core dx]]
    set height [um [$core dy]]
    if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
        error "core ${width} x ${height} um, settings ask for ${core_width} x ${core_height}"
    }
    if {abs($width / $height - 1.5) > 0.01} {
        error "aspect ratio [format %.3f [expr {$width / $height}]], not 1.5"
    }
    format "core %.2f x %.2f um" $width $height
}

rule utilization {
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    lassign $placed_utilization lowest highest
    if {$percent < $lowest || $percent > $highest} {
        error [format "%.1f%% is outside %.0f to %.0f%%" $percent $lowest $highest]
    }
    format "%.1f%% of the core (cells, taps and macros)" $percent
}

# MACROS
# The pin edge is the side of the macro that all its signal pins touch.
proc pin_edge {inst} {
    lassign [box $inst] x1 y1 x2 y2
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box $iterm] px1 py1 px2 py2
        if {$px1 == $x1} { lappend sides west } elseif {$px2 == $x2} { lappend sides east } \
        elseif {$py1 == $y1} { lappend sides south } elseif {$py2 == $y2} { lappend sides north } \
        else { lappend sides inside }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        error "[$inst getName] has pins on $sides"
    }
    return $sides
}

proc front_of {inst edge depth} {
    lassign [box $inst] x1 y1 x2 y2
    switch $edge {
        west  { list [expr {$x1 - $depth}] $y1 $x1 $y2 }
        east  { list $x2 $y1 [expr {$x2 + $depth}] $y2 }
        south { list $x1 [expr {$y1 - $depth}] $x2 $y1 }
        north { list $x1 $y2 $x2 [expr {$y2 + $depth}] }
    }
}

rule macro_orientation {
    set wrong {}
    foreach inst $macros {
        set orient [$inst getOrient]
        set edge [pin_edge $inst]
        if {!(($orient eq "R0" && $edge eq "west") || ($orient eq "MY" && $edge eq "east"))} {
            lappend wrong "[$inst getName] $orient with pins $edge"
        }
    }
    if {[llength $wrong]} { error [join $wrong "; "] }
    format "%d macros in R0 (pins west) or MY (pins east)" [llength $macros]
}

rule pin_channel {
    set blocked {}
    foreach inst $macros {
        set front [front_of $inst [pin_edge $inst] $clearance]
        lassign $front fx1 fy1 fx2 fy2
        lassign $core_box cx1 cy1 cx2 cy2
        if {$fx1 < $cx1 || $fx2 > $cx2} {
            lappend blocked "[$inst getName] faces the core edge"
        }
        foreach other $macros {
            if {$other ne $inst && [overlap $front [box $other]]} {
                lappend blocked "[$inst getName] faces [$other getName]"
            }
        }
    }
    if {[llength $blocked]} { error [join $blocked "; "] }
    format "every pin edge has %.1f um free in front" $macro_pin_clearance
}

# Each pin edge faces the pin edge of its partner across one channel.
rule facing_pairs {
    set alone {}
    foreach inst $macros {
        set edge [pin_edge $inst]
        lassign [box $inst] x1 y1 x2 y2
        set found 0
        foreach other $macros {
            if {$other eq $inst} continue
            set other_edge [pin_edge $other]
            lassign [box $other] ox1 oy1 ox2 oy2
            if {$oy2 <= $y1 || $oy1 >= $y2} continue
            set gap [expr {$edge eq "east" ? $ox1 - $x2 : $x1 - $ox2}]
            if {$other_edge ne $edge && $gap >= $clearance && $gap <= 2 * [ord::microns_to_dbu $match_channel]} {
                set found 1
            }
        }
        if {!$found} { lappend alone [$inst getName] }
    }
    if {[llength $alone]} { error "no partner across a channel: [join $alone {, }]" }
    format "%d macros in facing pairs" [llength $macros]
}

rule macro_edges {
    set near {}
    lassign $core_box cx1 cy1 cx2 cy2
    foreach inst $macros {
        lassign [box $inst] x1 y1 x2 y2
        foreach gap [list [expr {$x1 - $cx1}] [expr {$y1 - $cy1}] [expr {$cx2 - $x2}] [expr {$cy2 - $y2}]] {
            if {$gap != 0 && $gap < $edge_gap} {
                lappend near "[$inst getName] [um $gap] um from the core edge"
            }
        }
    }
    if {[llength $near]} { error [join $near "; "] }
    format "every macro flush with the core edge or %.0f um from it" $edge_clearance
}

rule macro_grid {
    set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
    set off {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [box $iterm] px1 py1 px2 py2
            if {[lsearch -sorted -integer $tracks [expr {($py1 + $py2) / 2}]] < 0} {
                lappend off [$inst getName]
                break
            }
        }
    }
    if {[llength $off]} { error "pins off the M4 tracks: [join $off {, }]" }
    format "all macro pins on M4 tracks"
}

rule macro_arrays {
    lassign $core_box cx1 cy1 cx2 cy2
    set rule_box {}
    set row_box {}
    foreach inst $macros {
        lassign [box $inst] x1 y1 x2 y2
        set name [[$inst getMaster] getName]
        if {$name eq "fakeram7_64x256"} { lappend rule_box $x1 $y1 $x2 $y2 } else { lappend row_box $x1 $y1 $x2 $y2 }
    }
    set rule_right [tcl::mathfunc::max {*}[lmap {a b c d} $rule_box {set c}]]
    set rule_top [tcl::mathfunc::max {*}[lmap {a b c d} $rule_box {set d}]]
    set row_bottom [tcl::mathfunc::min {*}[lmap {a b c d} $row_box {set b}]]
    set row_left [tcl::mathfunc::min {*}[lmap {a b c d} $row_box {set a}]]
    set row_right [tcl::mathfunc::max {*}[lmap {a b c d} $row_box {set c}]]
    if {$rule_right != $cx2 || $rule_top != $cy2} { error "the match array is not in the NE corner" }
    if {$row_bottom != $cy1} { error "the buffer row is not on the south edge" }
    if {($row_left + $row_right) / 2 <= ($cx1 + $cx2) / 2} { error "the buffer row is not east of centre" }
    format "match array in the NE corner, buffer row on the south edge east of centre"
}

# KEEP-OUTS
rule keepout {
    set inside {}
    set grown [lmap inst $macros {grow [box $inst] [expr {$halo - 1}]}]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set area [box $inst]
        foreach keepout $grown macro $macros {
            if {[overlap $area $keepout]} {
                lappend inside "[$inst getName] by [$macro getName]"
            }
        }
    }
    if {[llength $inside]} { error "[llength $inside] cells in a halo, such as [lindex $inside 0]" }
    format "no cell within %.1f um of a macro" $macro_halo
}

rule wire_strip {
    set strips {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [box $blockage]
        lassign $area x1 y1 x2 y2
        if {[um [expr {$y2 - $y1}]] >= 7.0} { lappend strips $area }
    }
    if {![llength $strips]} { error "no placement blockage of 7 um or more" }
    lassign [lindex $strips 0] sx1 sy1 sx2 sy2
    set under_array 0
    set over_row 0
    foreach inst $macros {
        lassign [box $inst] x1 y1 x2 y2
        if {$x1 >= $sx2 || $x2 <= $sx1} continue
        set name [[$inst getMaster] getName]
        if {$name eq "fakeram7_64x256" && $y1 == $sy2} { set under_array 1 }
        if {$name eq "fakeram_256x128" && $y2 <= $sy1} { set over_row 1 }
        if {$y1 < $sy2 && $y2 > $sy1} { error "[$inst getName] lies in the strip" }
    }
    if {!$under_array || !$over_row} {
        error "the blockage does not lie between the buffer row and the match array"
    }
    set strip [list $sx1 $sy1 $sx2 $sy2]
    foreach row [$block getRows] {
        if {[overlap [box $row] $strip]} { error "row [$row getName] runs under the strip" }
    }
    foreach inst $cells {
        if {[$inst isPlaced] && [overlap [box $inst] $strip]} { error "[$inst getName] lies in the strip" }
    }
    format "%.1f um strip under a placement blockage, no rows or cells" [um [expr {$sy2 - $sy1}]]
}

# PINS
proc side_of {bterm} {
    global die
    lassign [box $bterm] x1 y1 x2 y2
    if {$x1 == [$die xMin]} { return left }
    if {$x2 == [$die xMax]} { return right }
    if {$y1 == [$die yMin]} { return bottom }
    if {$y2 == [$die yMax]} { return top }
    return inside
}

rule pin_sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict for {side patterns} $pin_sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    incr count
                    if {[side_of $bterm] ne $side} { lappend wrong "$name on [side_of $bterm], not $side" }
                }
            }
        }
    }
    if {[llength $wrong]} { error "[llength $wrong] pins misplaced, such as [join [lrange $wrong 0 4] {; }]" }
    format "%d pins on their edges" $count
}

rule clock_entry {
    set far {}
    foreach name $corner_pins {
        lassign [box [$block findBTerm $name]] x1 y1 x2 y2
        set distance [um [expr {int(hypot(($x1 + $x2) / 2.0 - [$die xMin], ($y1 + $y2) / 2.0 - [$die yMin]))}]]
        if {$distance > $corner_reach} { lappend far "$name [format %.1f $distance] um" }
    }
    if {[llength $far]} { error "too far from the SW corner: [join $far {, }]" }
    format "%s within %.0f um of the SW corner" [join $corner_pins " and "] $corner_reach
}

# SCAN CHAINS
# Chains are traced in the netlist from scan_in to scan_out, through the
# buffers and inverters that repair added and the lockup latches.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend loads {*}[loads_through_buffers $out] }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

# Clock nets are not buffered yet, so each one is looked up once.
proc clock_root {net} {
    global root_of_net
    set start $net
    while {$net ne "NULL"} {
        if {[info exists root_of_net($net)]} { return [set root_of_net($start) $root_of_net($net)] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [set root_of_net($start) [$net getName]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [set root_of_net($start) [$inst getName]]
        }
    }
    return ""
}

proc trace_chain {index} {
    global block
    set start [$block findBTerm "scan_in\[$index\]"]
    set end "scan_out\[$index\]"
    set net [$start getNet]
    set flops {}
    set latches {}
    while 1 {
        set next [lsearch -all -inline -regexp [lmap load [loads_through_buffers $net] {
            expr {[string match *BTerm* $load] ? "port [$load getName] $load" : "[[$load getMTerm] getName] [[[$load getInst] getMaster] getName] $load"}
        }] {^(SI SDF|D DLL|port scan_out)}]
        if {[llength $next] != 1} { error "chain $index forks or ends after [llength $flops] flops" }
        lassign [lindex $next 0] pin master object
        if {$pin eq "port"} {
            if {[$object getName] ne $end} { error "chain $index ends at [$object getName]" }
            return [list $flops $latches]
        }
        set inst [$object getInst]
        if {$pin eq "SI"} {
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            lappend latches [llength $flops]
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} { error "chain $index stops at [$inst getName]" }
    }
}

set chains {}
rule scan_chains {
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend chains [trace_chain $index]
        lappend lengths [llength [lindex $chains end 0]]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]

    # Spare flops are tied off and stay out of the chains.
    set scan_flops 0
    set spare_flops 0
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
    }
    if {$total != $scan_flops} { error "chains hold $total of $scan_flops scan flops" }
    if {$longest > (1.0 + $scan_balance) * $shortest} { error "lengths from $shortest to $longest" }
    format "%d chains of %d to %d flops, %d in all, %d spare flops left out" $scan_chains $shortest $longest $total $spare_flops
}

rule scan_clocks {
    if {[llength $chains] != $scan_chains} { error "the chains could not be traced" }
    set faults {}
    foreach chain $chains index [lsearch -all $chains *] {
        lassign $chain flops latches
        set seen {}
        set previous ""
        set position -1
        foreach inst $flops {
            incr position
            set root [clock_root [[$inst findITerm CLK] getNet]]
            if {$previous ne "" && $root ne $previous} {
                if {$position ni $latches} { lappend faults "chain $index changes tree without a latch at $position" }
                if {$root in $seen} { lappend faults "chain $index returns to $root" }
            }
            if {$root ne $previous} { lappend seen $root }
            set previous $root
        }
    }
    if {[llength $faults]} { error [join [lrange $faults 0 4] "; "] }
    format "flops grouped by tree, a lockup latch at every change"
}

# ROUTING LAYERS
rule routing_layers {
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set limit [[$tech findLayer M7] getRoutingLevel]
    if {$top > $limit} { error "max_routing_layer is $max_routing_layer" }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $limit} { error "pin [$bterm getName] above M7" }
            }
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { error "[$net getName] has wires on [$layer getName]" }
            }
        }
    }
    format "settings, pins and wires stay on M7 and below"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
