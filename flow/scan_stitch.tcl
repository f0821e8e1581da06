source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_libraries
read_db $build/place_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK TREES
# A flop's tree is the cell that drives its clock net, looked up through
# clock gates, buffers and inverters: in practice the root mux of its domain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {net} {
    global root_of_net
    set start $net
    while {$net ne "NULL"} {
        if {[info exists root_of_net($net)]} {
            return [set root_of_net($start) $root_of_net($net)]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
            return [set root_of_net($start) $root]
        }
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
    return [set root_of_net($start) ""]
}

# The flop or port that a data net comes from, looked up through buffers and
# inverters.
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : ""}]
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return ""
}

# HILBERT ORDER
# Flops of one tree are taken along a Hilbert curve over the core, so that
# every cut of the list is a compact patch.
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set core [$block getCoreArea]
set cell_size [expr {max([$core dx], [$core dy]) / 256.0}]
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        append root " falling"
    }
    lassign [$inst getLocation] x y
    set order [hilbert_index 8 [expr {int(($x - [$core xMin]) / $cell_size)}] [expr {int(($y - [$core yMin]) / $cell_size)}]]
    set tree($inst) $root
    lappend flops [list $root $order [$inst getName] $inst]
}
set flops [lsort -index 1 -integer [lsort -index 2 $flops]]
set flops [lsort -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 3}]

# SYNCHRONIZER INPUTS
# A flop that samples a port or a flop of another tree is the first stage of
# a synchronizer (or an input register). No chain ends on one, since the
# chain's scan_out load would sit on the crossing.
foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    set capture($inst) [expr {$source eq "port" || ($source ne "" && [info exists tree($source)] && $tree($source) ne $tree($inst))}]
}

# CHAINS
# Equal cuts of the ordered list, one flop longer for the first chains where
# the count does not divide.
set total [llength $flops]
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set last [expr {$length - 1}]
    if {$capture([lindex $members $last])} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $members $other]
            if {!$capture($candidate) && $tree($candidate) eq $tree([lindex $members $last])} break
        }
        if {$other < 0} {
            error "chain $chain can only end on a synchronizer input"
        }
        set members [lreplace $members $other $other [lindex $members $last]]
        set members [lreplace $members $last $last $candidate]
    }
    lappend chains $members
}

# STITCH
# ASAP7's scan flops have only QN, so each link inverts. Where the next flop
# hangs on another tree, a latch that is open while the previous flop's clock
# is low holds the bit for half a period.
set lockup [$db findMaster $lockup_master]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups trees]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set previous ""
    set latches 0
    set trees {}
    foreach inst [lindex $chains $chain] {
        if {$previous ne "" && $tree($inst) ne $tree($previous)} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr latches
        }
        if {$previous eq "" || $tree($inst) ne $tree($previous)} {
            lappend trees $tree($inst)
        }
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $trees]_[$inst getId]"]
            $output connect $net
        }
        set previous $inst
    }

    # The RTL ties scan_out low; the tie cell goes and the port moves to the
    # last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts $report [format "%-6d %6d %8d  %s" $chain [llength [lindex $chains $chain]] $latches [join $trees ", "]]
}

set lengths [lmap members $chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report ""
puts $report "flops     $total"
puts $report "shortest  $shortest"
puts $report "longest   $longest"
close $report
if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "chains differ by more than [expr {round($scan_balance * 100)}]%"
}

global_connect
write_db $build/scan_stitch.odb
