source flow/settings.tcl
set_thread_count 4

read_views
set design $::env(CHECK_DEF)
read_def $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]

proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

proc finish {status} {
    if {$::report ne ""} {
        close $::report
    }
    exit [expr {$status eq "FAIL"}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_supply {object} {
    expr {[$object getSigType] in {POWER GROUND}}
}

# FREE SPARES
# As scripts/check_spares.tcl tells them apart: every input on a net that a
# tie of the spare's own group drives, and no load on the output.
proc tied_by_group {net group} {
    if {$net eq "NULL" || [is_supply $net]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" && [regexp "^spare_g${group}_tie\\d+\$" [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc load_count {net} {
    if {$net eq "NULL" || [is_supply $net]} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
    }
    return $loads
}

set spares 0
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $name -> group kind] || $kind eq "tie"} continue
    incr spares
    set tied 1
    set loads 0
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[is_supply $mterm]} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![tied_by_group $net $group]} { set tied 0 }
        } else {
            incr loads [load_count $net]
        }
        lappend pins $iterm
    }
    if {$tied && !$loads} {
        lappend free $inst
        foreach iterm $pins {
            set own_net($iterm) [$iterm getNet]
        }
    }
}
if {!$spares} {
    say "FAIL spare_access: no spare cells in $design"
    finish FAIL
}

# NEARBY SHAPES
# Shapes on the layers of a pin's first via, kept in bins of 1 um around
# the free spares, with the net that owns them.
set checked_layers {M1 V1 M2 V2 M3}
set bin [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu 0.2]
foreach inst $free {
    set box [$inst getBBox]
    for {set bin_x [expr {([$box xMin] - $margin) / $bin}]} {$bin_x <= ([$box xMax] + $margin) / $bin} {incr bin_x} {
        for {set bin_y [expr {([$box yMin] - $margin) / $bin}]} {$bin_y <= ([$box yMax] + $margin) / $bin} {incr bin_y} {
            set wanted($bin_x,$bin_y) 1
        }
    }
}

proc keep_shape {net layer x1 y1 x2 y2} {
    global bin wanted shapes checked_layers
    if {$layer ni $checked_layers} return
    for {set bin_x [expr {$x1 / $bin}]} {$bin_x <= $x2 / $bin} {incr bin_x} {
        for {set bin_y [expr {$y1 / $bin}]} {$bin_y <= $y2 / $bin} {incr bin_y} {
            if {[info exists wanted($bin_x,$bin_y)]} {
                lappend shapes($bin_x,$bin_y) [list $net $layer $x1 $y1 $x2 $y2]
            }
        }
    }
}

proc keep_via {net via x y} {
    foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL"} continue
        keep_shape $net [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
    }
}

# Special wiring
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                keep_via $net $via $x $y
            } else {
                keep_shape $net [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# HELD NETS
# Every signal net becomes special, with its shapes as special wires, as in
# the scratch session of a metal-only fix.
proc hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            keep_shape $net [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set via_box [$via getBBox]
        set x [expr {[$box xMin] - [$via_box xMin]}]
        set y [expr {[$box yMin] - [$via_box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
        keep_via $net $via $x $y
    }
    odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    hold $net
    $net setSpecial
    incr held
}
puts "spare_access: $held nets held"

# PROBE NETS
# The router finds access only for pins on nets that it routes, so each
# free spare pin moves to a net of its own. The held shapes keep the name
# of the net that they came from, and an input's own tie net does not count
# against it, since a fix cuts the pin from that net.
set probes 0
foreach inst $free {
    foreach iterm [$inst getITerms] {
        if {![info exists own_net($iterm)]} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect [odb::dbNet_create $block spare_access_probe_$probes]
        incr probes
    }
}

if {[catch {pin_access} message]} {
    say "FAIL spare_access: the router's pin access stopped: $message"
    finish FAIL
}

# ACCESS POINTS
# The router's pin access looks at each kind of cell alone and passes over
# the held wiring, so its points are tried against that wiring here. It
# gives each point relative to the cell's origin, in the cell's placed
# orientation. A point serves when its via up, or its wire along the track
# out of the pin, lies clear of every other net's shapes by the layer's
# spacing, and by the end-to-end spacing where a wire of another net ends
# on the same track. Rails and wide shapes keep the plain spacing.
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0 { return [list $x1 $y1 $x2 $y2] }
        MX { return [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY { return [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R180 { return [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        default { error "[$inst getName] has orientation [$inst getOrient]" }
    }
}

# The pin's shape under a point, relative to the origin
proc pin_box {iterm layer x y} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            lassign [placed_box [$iterm getInst] $box] x1 y1 x2 y2
            if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
                return [list $x1 $y1 $x2 $y2]
            }
        }
    }
    return {}
}

# Spacing rules
# The end-to-end spacing is the kit's LEF58 ENDTOEND on M2 and M3 and its
# EOLKEEPOUT on M1, which odb does not expose.
set end_to_end [ord::microns_to_dbu 0.031]
foreach layer_name $checked_layers {
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] eq "ROUTING"} {
        set rule($layer_name) [list [$layer getSpacing] $end_to_end [$layer getDirection] [expr {2 * [$layer getWidth]}]]
    } else {
        set rule($layer_name) [list [$layer getSpacing] [$layer getSpacing] none 0]
    }
}

# The first shape of another net too close to the box, or ""
proc blocker {own layer x1 y1 x2 y2} {
    global bin shapes rule
    lassign $rule($layer) spacing ends direction line_end
    set reach [expr {max($spacing, $ends)}]
    for {set bin_x [expr {($x1 - $reach) / $bin}]} {$bin_x <= ($x2 + $reach) / $bin} {incr bin_x} {
        for {set bin_y [expr {($y1 - $reach) / $bin}]} {$bin_y <= ($y2 + $reach) / $bin} {incr bin_y} {
            if {![info exists shapes($bin_x,$bin_y)]} continue
            foreach entry $shapes($bin_x,$bin_y) {
                lassign $entry net shape_layer shape_x1 shape_y1 shape_x2 shape_y2
                if {$shape_layer ne $layer || $net eq $own} continue
                set gap_x [expr {max(0, $shape_x1 - $x2, $x1 - $shape_x2)}]
                set gap_y [expr {max(0, $shape_y1 - $y2, $y1 - $shape_y2)}]
                set limit $spacing
                if {$direction eq "HORIZONTAL" && $gap_y == 0 && $shape_y2 - $shape_y1 < $line_end} {
                    set limit [expr {max($spacing, $ends)}]
                }
                if {$direction eq "VERTICAL" && $gap_x == 0 && $shape_x2 - $shape_x1 < $line_end} {
                    set limit [expr {max($spacing, $ends)}]
                }
                if {hypot($gap_x, $gap_y) < $limit} {
                    return "[$net getName] on $layer"
                }
            }
        }
    }
    return ""
}

proc via_stop {own via x y} {
    foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL"} continue
        set stop [blocker $own [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        if {$stop ne ""} { return $stop }
    }
    return ""
}

# A wire out of the pin runs from the point to one track pitch past the
# pin's edge, at the layer's width.
proc planar_stop {own layer side x y pin} {
    lassign $pin x1 y1 x2 y2
    set half [expr {[$layer getWidth] / 2}]
    set pitch [$layer getPitch]
    switch $side {
        EAST { set box [list $x [expr {$y - $half}] [expr {$x2 + $pitch}] [expr {$y + $half}]] }
        WEST { set box [list [expr {$x1 - $pitch}] [expr {$y - $half}] $x [expr {$y + $half}]] }
        NORTH { set box [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y2 + $pitch}]] }
        SOUTH { set box [list [expr {$x - $half}] [expr {$y1 - $pitch}] [expr {$x + $half}] $y] }
    }
    blocker $own [$layer getName] {*}$box
}

# Points that serve, and each point with what stops it
proc serving_points {iterm own} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set serving 0
    set stops {}
    foreach point [$iterm getAccessPoints] {
        lassign [$point getPoint] local_x local_y
        set layer [$point getLayer]
        set pin [pin_box $iterm $layer $local_x $local_y]
        if {![llength $pin]} {
            error "access point ($local_x $local_y) on [$layer getName] lies off the pin"
        }
        set x [expr {$origin_x + $local_x}]
        set y [expr {$origin_y + $local_y}]
        set pin [list [expr {$origin_x + [lindex $pin 0]}] [expr {$origin_y + [lindex $pin 1]}] \
            [expr {$origin_x + [lindex $pin 2]}] [expr {$origin_y + [lindex $pin 3]}]]
        set ways 0
        set stop ""
        if {[$point hasAccess UP]} {
            foreach via [lsearch -all -inline -glob [concat {*}[$point getVias]] *dbTechVia*] {
                incr ways
                set stop [via_stop $own $via $x $y]
                if {$stop eq ""} break
            }
        }
        if {$ways == 0 || $stop ne ""} {
            foreach side {EAST WEST NORTH SOUTH} {
                if {![$point hasAccess $side]} continue
                incr ways
                set stop [planar_stop $own $layer $side $x $y $pin]
                if {$stop eq ""} break
            }
        }
        if {!$ways} {
            error "access point ($local_x $local_y) on [$layer getName] has no way out"
        }
        if {$stop eq ""} { incr serving }
        lappend stops [list [format "(%.3f %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $stop]
    }
    return [list $serving $stops]
}

# RESULTS
say "access of free spare pins in $design, every other net held"
say [format "%-30s %-6s %6s %7s  %s" pin dir points serving status]
set with 0
set without {}
set inputs_without 0
set outputs_without 0
set unjudged {}
set tie_blocked {}
set design_blocked {}
foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $free] {
    foreach iterm [$inst getITerms] {
        if {![info exists own_net($iterm)]} continue
        set direction [expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "input" : "output"}]
        if {[catch {serving_points $iterm $own_net($iterm)} result]} {
            lappend unjudged "[pin_name $iterm]: $result"
            say [format "%-30s %-6s %6s %7s  %s" [pin_name $iterm] $direction - - "not judged: $result"]
            continue
        }
        lassign $result serving stops
        if {$serving} {
            incr with
            say [format "%-30s %-6s %6d %7d  access" [pin_name $iterm] $direction [llength $stops] $serving]
            continue
        }
        lappend without [pin_name $iterm]
        incr ${direction}s_without
        if {[llength [lsearch -all -regexp [lmap entry $stops {lindex $entry 1}] {^spare_\S+_tie[0-9]+_net }]]} {
            lappend tie_blocked [pin_name $iterm]
        } else {
            lappend design_blocked [pin_name $iterm]
        }
        say [format "%-30s %-6s %6d %7d  NO ACCESS%s" [pin_name $iterm] $direction [llength $stops] $serving \
            [expr {[llength $stops] ? "" : ", the router found no point"}]]
        foreach entry $stops {
            lassign $entry where stop
            say "    point $where stopped by $stop"
        }
    }
}

# SUMMARY
say ""
say "spare cells     $spares"
say "free spares     [llength $free]"
say "pins checked    [expr {$with + [llength $without] + [llength $unjudged]}]"
say "with access     $with"
say "without access  [llength $without] ($inputs_without inputs, $outputs_without outputs)"
# A pin that only design wiring blocks is listed: the fix that uses it
# must reroute that wiring too. Tie wiring must never block one.
foreach pin $tie_blocked {
    say "FAIL no access point, tie wiring among the stops: $pin"
}
foreach pin $design_blocked {
    say "LISTED no access point, design wiring only: $pin"
}
foreach problem $unjudged {
    say "FAIL not judged: $problem"
}
if {![llength $free]} {
    say "FAIL spare_access: no free spare in $design"
}
set status [expr {[llength $tie_blocked] || [llength $unjudged] || ![llength $free] ? "FAIL" : "PASS"}]
say "check_spare_access: [llength $free] free spares, $with pins with access, [llength $without] without, $status"
finish $status
