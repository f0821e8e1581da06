source flow/settings.tcl
source flow/timing_reports.tcl
source eco/port_prio/netlist.tcl
set start_build $::env(BUILD_DIR)
set build $::env(ECO_BUILD)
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
set_dont_use $repair_dont_use

# GLOBAL ROUTES
# The start's routed database keeps no global routes, so every net is routed
# globally again, as the flow did before detailed routing. Its wires stay.
# The fillers then give way to new cells and come back after routing, and
# the global router follows every net that the edit touches.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route
remove_fillers
global_route -start_incremental

# CELL KINDS
proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} $master
}

proc is_macro {master} {
    string match fakeram* $master
}

proc is_physical {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# Names with a bus index are kept escaped in the database.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# NEW NETLIST AND CHANGED REGISTERS
# The registers whose next state differs, and those that the start lacks,
# take their whole fan-in cone from the new netlist, up to registers, macros
# and ports.
read_flat_netlist $::env(ECO_NETLIST)
set changed {}
set added {}
set list [open $::env(ECO_REGISTERS) r]
foreach line [split [read $list] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) (added|changed)$} $line -> name kind]} {
        error "register list line not understood: $line"
    }
    if {![info exists cell_master($name)]} {
        error "register $name is not in the new netlist"
    }
    if {($kind eq "added") != ([find_inst $name] eq "NULL")} {
        error "register $name is listed as $kind"
    }
    lappend $kind $name
}
close $list

# Driver of each net of the new netlist.
foreach net [array names net_pins] {
    foreach {cell pin} $net_pins($net) {
        set mterm [[$db findMaster $cell_master($cell)] findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "$cell_master($cell) has no pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set net_driver($net) [list $cell $pin]
        }
    }
}

# CONES
set cone {}
array set in_cone {}
set pending {}
foreach register [concat $changed $added] {
    foreach {pin net} $cell_pins($register) {
        if {$pin eq "D"} {
            lappend pending $net
        }
    }
}
array set visited {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists visited($net)]} continue
    set visited($net) 1
    if {![info exists net_driver($net)]} continue
    set cell [lindex $net_driver($net) 0]
    set master $cell_master($cell)
    if {[is_register $master] || [is_macro $master]} continue
    if {![info exists in_cone($cell)]} {
        set in_cone($cell) 1
        lappend cone $cell
    }
    foreach {pin input} $cell_pins($cell) {
        set mterm [[$db findMaster $master] findMTerm $pin]
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pending $input
        }
    }
}
puts "eco: [llength $changed] changed and [llength $added] new registers, [llength $cone] cone cells"

# START NETS
# A net that enters the cones comes from a register, a macro or a port of
# the start. Registers of the new netlist keep their names there. A new
# flop's name keeps its bus index escaped, as the start's flops do: in the
# DEF a bare index reads as a bus bit, and the name then no longer matches
# the netlist's.
set new_flops {}
foreach register $added {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $cell_master($register) -> edge drive flavour]} {
        error "new register $register is a $cell_master($register), which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$flavour] [string map {[ \\[ ] \\]} $register]]
    lappend new_flops $flop
    set created($register) $flop
    set register_of($flop) $register
}

proc touch {net} {
    set ::touched([$net getName]) 1
    return $net
}

proc start_net {net} {
    global net_driver cell_master created port_names eco_nets block
    if {[info exists eco_nets($net)]} {
        return [touch $eco_nets($net)]
    }
    if {![info exists net_driver($net)]} {
        if {$net ni $port_names} {
            error "net $net of the new netlist has no driver"
        }
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port $net is not in the start"
        }
        return [touch [set eco_nets($net) [$bterm getNet]]]
    }
    lassign $net_driver($net) cell pin
    if {[info exists created($cell)]} {
        set iterm [$created($cell) findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block "eco_[$created($cell) getId]_$pin"]
        }
        return [touch [set eco_nets($net) [$iterm getNet]]]
    }
    set inst [find_inst $cell]
    if {$inst eq "NULL"} {
        error "$cell, which drives $net, is not in the start"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco_[$inst getId]_$pin"]
    }
    set start [$iterm getNet]
    if {[reaches_output $start]} {
        return [touch [set eco_nets($net) [port_branch $inst $start]]]
    }
    return [touch [set eco_nets($net) $start]]
}

# A start net that reaches an output port, through repeaters, gives the
# cones a branch of their own: a buffer beside its driver. Run 07's first
# layout hung the read cone straight on pause_req's flop and moved that
# port's clock-to-output by up to 74 ps at SS.
proc reaches_output {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 0
}

proc port_branch {driver net} {
    global block db port_buffers is_branch
    regexp {^(.*\.)?[^.]+$} [$driver getName] -> path
    set name "${path}eco_branch_[llength $port_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect [touch $net]
    set branch [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $branch
    lappend port_buffers $buffer
    set is_branch($buffer) [$driver getLocation]
    return $branch
}
set port_buffers {}

# IMPORT
# Cone cells get new names beside the unit they serve, and every net that a
# cone cell drives is made anew.
set new_cells {}
foreach cell $cone {
    regexp {^(.*\.)?([^.]+)$} $cell -> path local
    set name "${path}eco_[string trimleft $local _]"
    if {[find_inst $name] ne "NULL"} {
        error "$name is taken in the start"
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell_master($cell)] $name]
    set created($cell) $inst
    lappend new_cells $inst
}
foreach cell [concat $cone $added] {
    foreach {pin net} $cell_pins($cell) {
        set iterm [$created($cell) findITerm $pin]
        set io [[$iterm getMTerm] getIoType]
        if {$io eq "OUTPUT"} {
            start_net $net
        } elseif {$pin ni {CLK SE SI}} {
            $iterm connect [start_net $net]
        }
    }
}

# The changed registers leave their old D nets for the new cones.
set watched {}
foreach flop $new_flops {
    lappend watched [$flop findITerm D]
}
set old_nets {}
foreach register $changed {
    set inst [find_inst $register]
    set pins [dict create {*}$cell_pins($register)]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [start_net [dict get $pins D]]
    lappend watched $iterm
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        touch $old
    }
}

# SWEEP
# Cells of the old cones that now drive nothing go, back to the registers.
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master] || [is_macro $master] || [is_physical $master]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            if {[llength [loads_of [$iterm getNet]]]} {
                set busy 1
            }
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend old_nets {*}$inputs
}
puts "eco: [llength $new_cells] cells imported, [llength $port_buffers] port branches, [llength $new_flops] flops added, [llength $removed] cells swept"
set out [open $reports/eco_cells.rpt w]
puts $out "changed registers  [llength $changed]"
puts $out "added registers    [llength $added]"
puts $out "cone cells         [llength $cone]"
puts $out "port branches      [llength $port_buffers]"
puts $out "cells swept        [llength $removed]"
foreach cell $removed {
    puts $out "swept [join $cell { }]"
}
close $out

# CLOCK TREES
# A register's tree is the cell at the head of its clock net, looked up
# through the tree's buffers, inverters and clock gates.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# PLACES
# A new cell starts at the mean of the pins that it joins: start cells hold,
# new cells follow each other over a few rounds. The legalizer then finds
# each a free site nearby.
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set new_insts [concat $new_cells $port_buffers $new_flops]
foreach inst $new_insts {
    set is_new($inst) 1
}
foreach inst $new_insts {
    set anchors($inst) {}
    set neighbours($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set other_pins [$net getITerms]
        if {[llength $other_pins] > 64} continue
        foreach other $other_pins {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[info exists is_new($other_inst)]} {
                lappend neighbours($inst) $other_inst
            } else {
                lappend anchors($inst) [pin_location $other]
            }
        }
    }
    set place($inst) $middle
    if {[llength $anchors($inst)]} {
        set place($inst) [list [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap point $anchors($inst) {lindex $point 0}]] [llength $anchors($inst)]] \
            [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap point $anchors($inst) {lindex $point 1}]] [llength $anchors($inst)]]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set points [concat $anchors($inst) [lmap other $neighbours($inst) {set place($other)}]]
        if {![llength $points]} continue
        set place($inst) [list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
}
foreach buffer $port_buffers {
    set place($buffer) $is_branch($buffer)
}
foreach inst $new_insts {
    lassign $place($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# NEW FLOPS ON THE TREE
# Each new flop joins the leaf net, and the scan enable net, of the nearest
# start flop that shares its clock in the new netlist. A leaf takes one new
# flop at most: four on one leaf (run 07's first layout) made its registers
# 5 ps late, among them core_clk registers at the hclk boundary.
array set leaf_taken {}
foreach flop $new_flops {
    set name [$flop getName]
    set clock [dict get $cell_pins($register_of($flop)) CLK]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    foreach {cell pin} $net_pins($clock) {
        if {$pin ne "CLK" || [info exists created($cell)] || ![string match DFF* $cell_master($cell)]} continue
        set inst [find_inst $cell]
        if {$inst eq "NULL"} continue
        if {[info exists leaf_taken([[$inst findITerm CLK] getNet])]} continue
        lassign [$inst getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no start flop shares the clock of $name"
    }
    set leaf_taken([[$best findITerm CLK] getNet]) 1
    [$flop findITerm CLK] connect [touch [[$best findITerm CLK] getNet]]
    [$flop findITerm SE] connect [touch [[$best findITerm SE] getNet]]
    puts "eco: $name clocked beside [$best getName] ([clock_root [[$best findITerm CLK] getNet]])"
}

# SCAN CHAINS
# Walk each chain from its scan input. From a net the chain goes on through
# repeaters (hold buffers) to exactly one SI pin, lockup latch or scan
# output; a flop passes on its QN net and a latch its Q net.
proc chain_step {net chain} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "chain $chain: [llength $found] successors on net [$net getName]"
    }
    return [lindex $found 0]
}

proc chain_members {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set latches 0
    while 1 {
        set next [chain_step $net $chain]
        if {$next eq "port"} {
            return [list $members $latches]
        }
        set inst [$next getInst]
        if {[[$next getMTerm] getName] eq "D"} {
            incr latches
            lappend members latch:[$inst getName]
            set net [[$inst findITerm Q] getNet]
        } else {
            lappend members [$inst getName]
            set net [[$inst findITerm QN] getNet]
        }
        if {[llength $members] > 100000} {
            error "chain $chain does not end"
        }
    }
}

# A new flop goes into the link of two flops of its own tree that costs the
# least wire, so that it needs no lockup latch.
set links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [chain_members $chain] members
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
        set from [lindex $members $i]
        set to [lindex $members [expr {$i + 1}]]
        if {[string match latch:* $from] || [string match latch:* $to]} continue
        lappend links [list $chain [$block findInst $from] [$block findInst $to]]
    }
}
array set root_of {}
proc root_of_inst {inst} {
    global root_of
    if {![info exists root_of($inst)]} {
        set root_of($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
    return $root_of($inst)
}
foreach flop $new_flops {
    set root [root_of_inst $flop]
    lassign [$flop getLocation] x y
    set best ""
    set best_cost 1e30
    foreach link $links {
        lassign $link chain from to
        lassign [$from getLocation] from_x from_y
        lassign [$to getLocation] to_x to_y
        set cost [expr {abs($from_x - $x) + abs($from_y - $y) + abs($to_x - $x) + abs($to_y - $y) - abs($from_x - $to_x) - abs($from_y - $to_y)}]
        if {$cost >= $best_cost} continue
        if {[root_of_inst $from] ne $root || [root_of_inst $to] ne $root} continue
        set best $link
        set best_cost $cost
    }
    if {$best eq ""} {
        error "no chain link on the tree of [$flop getName]"
    }
    lassign $best chain from to
    set net [touch [[$to findITerm SI] getNet]]
    [$to findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    [$to findITerm SI] connect [touch [[$flop findITerm QN] getNet]]
    set index [lsearch -exact $links $best]
    set links [lreplace $links $index $index [list $chain $from $flop] [list $chain $flop $to]]
    lappend watched [$flop findITerm SI] [$to findITerm SI]
    puts "eco: [$flop getName] stitched into chain $chain between [$from getName] and [$to getName]"
}

proc write_chain_report {file} {
    set report [open $file w]
    puts $report [format "%-6s %6s %8s" chain flops lockups]
    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        lassign [chain_members $chain] members latches
        set flops [expr {[llength $members] - $latches}]
        lappend lengths $flops
        puts $report [format "%-6d %6d %8d" $chain $flops $latches]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts $report ""
    puts $report "flops     [::tcl::mathop::+ {*}$lengths]"
    puts $report "shortest  $shortest"
    puts $report "longest   $longest"
    close $report
    if {$longest > (1.0 + $::scan_balance) * $shortest} {
        error "chains differ by more than [expr {round($::scan_balance * 100)}]%"
    }
}
write_chain_report $reports/scan_chains.rpt
global_connect

# Nets whose pins the edit changed, swept nets aside.
set touched_nets {}
foreach name [lsort [array names touched]] {
    if {[$block findNet $name] ne "NULL"} {
        lappend touched_nets $name
    }
}
set out [open $reports/eco_nets.rpt w]
puts $out "nets whose pins changed  [llength $touched_nets]"
foreach name $touched_nets {
    puts $out $name
}
close $out
puts "eco: [llength $touched_nets] nets whose pins changed"
write_db $build/eco_import.odb

# LEGAL SITES
# Every start cell is locked, so that the legalizer moves new cells alone.
proc hold_start_cells {} {
    global held is_new
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists is_new($inst)]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            set held($inst) [list $status [$inst getLocation] [$inst getOrient]]
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_start_cells {} {
    global held
    set moved 0
    foreach inst [array names held] {
        lassign $held($inst) status location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        }
        $inst setPlacementStatus $status
    }
    array unset held
    if {$moved} {
        error "$moved start cells moved"
    }
}

hold_start_cells
detailed_placement
release_start_cells
foreach inst $new_insts {
    lassign $place($inst) x y
    lassign [$inst getLocation] legal_x legal_y
    lappend displacement [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
}
puts "eco: largest move to a legal site [ord::dbu_to_microns [tcl::mathfunc::max {*}$displacement]] um"
write_db $build/eco_place.odb

# TIMING OF THE CHANGE
# The nets that the edit touched are routed globally, and every net is timed
# on its global route. Repair keeps to the pins whose nets changed: the D
# pins of changed and new registers and the SI pins of the new links.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing

proc worst_slack {iterm delay corners} {
    set pin [sta::db_to_sta_pin $iterm]
    set worst 1e30
    foreach corner $corners {
        foreach path [find_timing_paths -to $pin -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc report_watched {file} {
    set out [open $file w]
    puts $out [format "%-64s %10s %10s" pin setup_ps hold_ps]
    foreach iterm $::watched {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        puts $out [format "%-64s %10.1f %10.1f" $name [worst_slack $iterm max SS] [worst_slack $iterm min $::corners]]
    }
    close $out
}

# SETUP
# Start cells are held in size and place, so that setup repair can size and
# buffer only what the change brought. Held in size alone, two start cells
# next to resized new ones moved by a site (run 07).
proc worst_setup {corner} {
    set worst 1e30
    foreach path [find_timing_paths -scenes $corner -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc hold_start_logic {} {
    global is_new held_touch
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists is_new($inst)] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_touch $inst
        }
    }
}

proc release_start_logic {} {
    global held_touch
    foreach inst $held_touch {
        $inst setDoNotTouch 0
    }
    set held_touch {}
}

# DESIGN RULES
# Cone gates that found free sites far from their sources hang long wires on
# start drivers and on their own: the first ECO layouts broke the slew limit
# on 24 pins at SS. As in the flow, design rules are repaired on global
# routes before timing, here with start cells held in size and place and
# the nets that the edit left alone held as they are. The margin covers
# global routes reading lower than the extraction after detailed routing.
set eco_slew_margin 10
set held_nets {}
foreach net [$block getNets] {
    if {![info exists touched([$net getName])] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
global_route -start_incremental
foreach inst [$block getInsts] {
    set before_rules($inst) 1
}
hold_start_logic
hold_start_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
release_start_logic
set rule_cells 0
foreach inst [$block getInsts] {
    if {![info exists before_rules($inst)]} {
        set is_new($inst) 1
        incr rule_cells
    }
}
detailed_placement
release_start_cells
global_route -end_incremental
estimate_parasitics -global_routing
foreach net $held_nets {
    $net setDoNotTouch 0
}
puts "eco: $rule_cells cells added by design-rule repair"

set setup_before [worst_setup SS]
puts "eco: worst setup at SS [format %.1f $setup_before] ps on global routes"
if {$setup_before < 0} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
        set before_repair($inst) 1
    }
    hold_start_logic
    hold_start_cells
    repair_timing -setup -setup_margin 0 -skip_cell_moves
    release_start_logic
    foreach inst [$block getInsts] {
        if {![info exists before_repair($inst)]} {
            set is_new($inst) 1
        }
    }
    detailed_placement
    release_start_cells
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "eco: worst setup at SS [format %.1f [worst_setup SS]] ps after repair"
}

# Hold buffers go in front of a watched pin, one a round, as the flow's
# repair would put them, and under its names.
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_index 100000
set hold_added {}
for {set round 0} {$round < 8} {incr round} {
    set early {}
    foreach iterm $watched {
        if {[worst_slack $iterm min $corners] < $route_hold_margin} {
            lappend early $iterm
        }
    }
    puts "eco: hold round $round, [llength $early] pins under $route_hold_margin ps"
    if {![llength $early]} break
    global_route -start_incremental
    foreach iterm $early {
        while {[$block findInst hold$hold_index] ne "NULL"} {
            incr hold_index
        }
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $hold_master hold$hold_index]
        set output [odb::dbNet_create $block net_hold$hold_index]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set is_new($buffer) 1
        lappend hold_added $buffer
    }
    global_connect
    hold_start_cells
    detailed_placement
    release_start_cells
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_watched $reports/eco_watched.rpt
report_slack_table $reports/eco_global_slack.rpt
puts "eco: [llength $hold_added] hold buffers"
write_db $build/eco_repair.odb
