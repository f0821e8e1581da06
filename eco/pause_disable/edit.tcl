source flow/settings.tcl
source eco/pause_disable/mapping.tcl
set start_build $::env(START_BUILD)
set build $::env(FIX_BUILD)
file mkdir $build/reports

read_db $start_build/final.odb
set block [ord::get_db_block]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# The fix re-makes M2 to M4 and their vias only, so a net whose wiring is
# redone must lie on M1 to M4.
proc upper_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2 M3 M4} && $layer ni $layers} {
            lappend layers $layer
        }
    }
    return $layers
}

proc box_of {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc start_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

# CHECK THE START
foreach {register old_name} $registers {
    set net [[[find_inst $register] findITerm D] getNet]
    if {$net eq "NULL" || [$net getName] ne $old_name} {
        error "$register/D is not on $old_name"
    }
}
foreach {name meaning} $tapped_nets {
    if {[[find_net $name] getWire] eq "NULL"} {
        error "tapped net $name has no wiring"
    }
}

# NEW NETS
set new_nets {}
foreach name [concat [lmap {instance pin name} $moved_pins {set name}] \
        [lmap {instance pin name} $connections {set name}]] {
    if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
        lappend new_nets $name
    }
}

# MOVED PINS
# The nets that these pins leave, with each pin's box, so that the old
# wiring can be cut back from it.
set left {}
foreach {instance pin name} $moved_pins {
    set iterm [[find_inst $instance] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [lsearch -exact $new_nets $name] < 0} {
        error "$instance/$pin is open, or $name is no new net"
    }
    lappend left [$old getName] $instance $pin [box_of $iterm]
    $iterm disconnect
    $iterm connect [find_net $name]
}

# SPARE PINS
# Every input leaves its tie net, every output is open before, and each
# joins the net of the mapping. The spares are dont_touch, which also bars a
# change of their pins, so the flag is lifted for the edit and set again.
set tie_nets {}
foreach {instance pin name} $connections {
    set inst [find_inst $instance]
    if {![string match spare_* $instance]} {
        error "$instance is no spare cell"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
        if {$old eq "NULL" || ![string match spare_*_tie*_net [$old getName]]} {
            error "$instance/$pin is not tied"
        }
        if {[lsearch -exact $tie_nets [$old getName]] < 0} {
            lappend tie_nets [$old getName]
        }
        $iterm disconnect
    } elseif {$old ne "NULL"} {
        error "$instance/$pin already drives [$old getName]"
    }
    $iterm connect [find_net $name]
    $inst setDoNotTouch 1
}

# WIRES TO REDO
# A tie net that lost pins, and a net that lost every load it had, are
# routed afresh, to the spare inputs that it may gain. A tapped net keeps its wiring, cut back from the pins that
# left it.
set tapped [lmap {name meaning} $tapped_nets {set name}]
set afresh $tie_nets
set cut {}
foreach {name instance pin box} $left {
    if {[lsearch -exact $tapped $name] >= 0} {
        lappend cut $name $box
    } elseif {[start_loads [find_net $name]] > 0} {
        error "net $name keeps loads and must be a tapped net, to keep its wiring"
    } elseif {[lsearch -exact $afresh $name] < 0} {
        lappend afresh $name
    }
}
foreach name $afresh {
    set net [find_net $name]
    if {[llength [upper_layers $net]]} {
        error "net $name would be routed afresh but has wires on [upper_layers $net]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set out [open $build/fix_nets.txt w]
foreach name $new_nets { puts $out "new $name" }
foreach name [lsort $afresh] { puts $out "afresh $name" }
foreach name $tapped { puts $out "tapped $name" }
foreach {name box} $cut { puts $out "cut $name $box" }
foreach name [lsort -unique [concat [lmap {name box} $cut {set name}]]] {
    foreach iterm [[find_net $name] getITerms] {
        puts $out "pin $name [box_of $iterm]"
    }
}
close $out
puts "fix: [llength $new_nets] new nets, [llength $afresh] nets routed afresh, [llength $tapped] tapped nets, [expr {[llength $cut] / 2}] pins cut"

write_db $build/fix_edit.odb
write_def $build/fix_edit.def
