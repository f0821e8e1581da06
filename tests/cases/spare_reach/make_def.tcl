set variant [expr {[llength $argv] > 0 ? [lindex $argv 0] : "bad"}]
set output [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file join [file dirname [info script]] bad.def]}]
if {$variant ni {bad good}} {
    puts stderr "usage: tclsh make_def.tcl ?bad|good? ?output?"
    exit 1
}

# OUTLINE
# Distances in DEF units of 1 nm. The core is 2160 sites by 280 rows.
set site 54
set row_height 270
set margin 2160
set core_width 116640
set core_height 75600
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set rows [expr {$core_height / $row_height}]
set macro_halo 1000
set row_halo_y 1270

# MACROS
# Two 8.36 x 42 um SRAMs, one on the south edge and one on the north edge.
set macros {
    u_sram_south {30024 2160 N}
    u_sram_north {79920 35760 FN}
}
set macro_master fakeram7_256x32
set macro_width 8360
set macro_height 42000

# A placement blockage with rows still under it.
set blockage {50000 50000 66000 54000}

# SPARE GROUPS
# kind: master, count, width, input pins
set spare_kinds {
    nand2 {NAND2x1_ASAP7_75t_R  2  324 {A B}}
    nor2  {NOR2x1_ASAP7_75t_R   2  324 {A B}}
    inv   {INVx1_ASAP7_75t_R    2  162 {A}}
    aoi22 {AOI22x1_ASAP7_75t_R  2  540 {A1 A2 B1 B2}}
    oai22 {OAI22x1_ASAP7_75t_R  2  540 {A1 A2 B1 B2}}
    xor2  {XOR2x1_ASAP7_75t_R   1  648 {A B}}
    bufx2 {BUFx2_ASAP7_75t_R    1  270 {A}}
    bufx8 {BUFx8_ASAP7_75t_R    1  648 {A}}
    sdf   {SDFHx1_ASAP7_75t_L   1 1350 {D SE SI CLK}}
    tie   {TIELOx1_ASAP7_75t_R  4  162 {}}
}
set tie_fanout 10

# Groups sit at the centres of a 4 x 3 grid over the core, numbered from
# the SW corner. The bad case leaves out group 0, so the corner west of the
# south SRAM is more than 30 um from any group.
set group_columns 4
set group_lines 3
set missing_group [expr {$variant eq "bad" ? 0 : ""}]

# Logic cells make up the standard-cell area, so that the spares stay
# below 3% of it.
set logic_master ICGx8DC_ASAP7_75t_R
set logic_width 2592
set logic_count 1200
set tap_master TAPCELL_ASAP7_75t_R
set tap_width 108

# ROWS
# Each row is cut around the macros grown by their halos, as the floorplan
# does, and a row segment is a list of x1 x2.
proc snap_down {x} {
    global site margin
    expr {$margin + (($x - $margin) / $site) * $site}
}

proc snap_up {x} {
    global site margin
    expr {$margin + (($x - $margin + $site - 1) / $site) * $site}
}

for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$margin + $row * $row_height}]
    set cuts {}
    dict for {name place} $macros {
        lassign $place x macro_y
        if {$y < $macro_y + $macro_height + $row_halo_y && $y + $row_height > $macro_y - $row_halo_y} {
            lappend cuts [list [snap_down [expr {$x - $macro_halo}]] [snap_up [expr {$x + $macro_width + $macro_halo}]]]
        }
    }
    set segments {}
    set start $margin
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x1 x2
        if {$x1 > $start} { lappend segments [list $start $x1] }
        set start $x2
    }
    if {$start < $margin + $core_width} { lappend segments [list $start [expr {$margin + $core_width}]] }
    set segments_of($row) $segments
    set taken($row) {}
}

# PLACEMENT
# Cells are placed first-fit into the free parts of a row.
proc fits {row x width} {
    global segments_of taken blockage row_height margin
    set inside 0
    foreach segment $segments_of($row) {
        lassign $segment x1 x2
        if {$x >= $x1 && $x + $width <= $x2} { set inside 1 }
    }
    if {!$inside} { return 0 }
    set y [expr {$margin + $row * $row_height}]
    lassign $blockage bx1 by1 bx2 by2
    if {$x < $bx2 && $x + $width > $bx1 && $y < $by2 && $y + $row_height > $by1} { return 0 }
    foreach interval $taken($row) {
        lassign $interval x1 x2
        if {$x < $x2 && $x + $width > $x1} { return 0 }
    }
    return 1
}

proc place {name master row x width} {
    global components taken margin row_height
    lappend taken($row) [list $x [expr {$x + $width}]]
    set y [expr {$margin + $row * $row_height}]
    set orient [expr {$row % 2 ? "FS" : "N"}]
    lappend components "- $name $master + PLACED ( $x $y ) $orient ;"
}

set components {}
dict for {name place} $macros {
    lassign $place x y orient
    lappend components "- $name $macro_master + FIXED ( $x $y ) $orient ;"
}

# Taps at the west end of every segment in every tenth row.
for {set row 0} {$row < $rows} {incr row 10} {
    foreach segment $segments_of($row) {
        place tap_${row}_[lindex $segment 0] $tap_master $row [lindex $segment 0] $tap_width
    }
}

# SPARES
# The cells of a group are spread over three rows around its centre.
set nets {}
set group 0
for {set line 0} {$line < $group_lines} {incr line} {
    for {set column 0} {$column < $group_columns} {incr column} {
        if {$group eq $missing_group} {
            incr group
            continue
        }
        set centre_x [expr {$margin + (2 * $column + 1) * $core_width / (2 * $group_columns)}]
        set centre_y [expr {$margin + (2 * $line + 1) * $core_height / (2 * $group_lines)}]
        set first_row [expr {($centre_y - $margin) / $row_height - 1}]
        set start [snap_down [expr {$centre_x - 1350}]]
        set cursors [list $start $start $start]
        set inputs {}
        dict for {kind entry} $spare_kinds {
            lassign $entry master count width pins
            for {set index 0} {$index < $count} {incr index} {
                set name [expr {$kind eq "tie" ? "spare_g${group}_tie$index" : "spare_g${group}_${kind}_$index"}]
                set lane [lsearch -exact $cursors [tcl::mathfunc::min {*}$cursors]]
                set x [lindex $cursors $lane]
                set row [expr {$first_row + $lane}]
                if {![fits $row $x $width]} { error "$name does not fit at $x in row $row" }
                place $name $master $row $x $width
                lset cursors $lane [expr {$x + $width}]
                foreach pin $pins { lappend inputs "( $name $pin )" }
            }
        }

        # Ties take the inputs in order, at most tie_fanout each.
        set ties [lindex [dict get $spare_kinds tie] 1]
        if {[llength $inputs] > $ties * $tie_fanout} { error "[llength $inputs] inputs for $ties ties" }
        for {set tie 0} {$tie < $ties} {incr tie} {
            set loads [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]]
            if {![llength $loads]} continue
            lappend nets "- spare_g${group}_low$tie ( spare_g${group}_tie$tie L ) [join $loads { }] ;"
        }
        incr group
    }
}

# LOGIC
# Every third row from the south, then the rows between, until the count is
# placed.
set placed 0
foreach offset {1 2 0} {
    for {set row $offset} {$row < $rows && $placed < $logic_count} {incr row 3} {
        set x $margin
        while {$x + $logic_width <= $margin + $core_width && $placed < $logic_count} {
            if {[fits $row $x $logic_width]} {
                place u_logic_$placed $logic_master $row $x $logic_width
                incr placed
                incr x $logic_width
            } else {
                incr x $site
            }
        }
    }
}
if {$placed < $logic_count} { error "only $placed of $logic_count logic cells placed" }

# One spare output drives a logic cell in the bad case.
if {$variant eq "bad"} {
    lappend nets "- spare_g5_stray ( spare_g5_inv_1 Y ) ( u_logic_7 ENA ) ;"
}

# DEF
set file [open $output w]
puts $file "# Generated by make_def.tcl ($variant): spare groups on a $group_columns x $group_lines grid[expr {$variant eq "bad" ? ", group 0 left out, one spare output connected" : ""}]."
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN rxc_top ;"
puts $file "UNITS DISTANCE MICRONS 1000 ;"
puts $file "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$margin + $row * $row_height}]
    set orient [expr {$row % 2 ? "FS" : "N"}]
    set part 0
    foreach segment $segments_of($row) {
        lassign $segment x1 x2
        puts $file "ROW ROW_${row}_$part asap7sc7p5t $x1 $y $orient DO [expr {($x2 - $x1) / $site}] BY 1 STEP $site 0 ;"
        incr part
    }
}
puts $file "COMPONENTS [llength $components] ;"
puts $file [join $components "\n"]
puts $file "END COMPONENTS"
puts $file "BLOCKAGES 1 ;"
puts $file "    - PLACEMENT RECT ( [lindex $blockage 0] [lindex $blockage 1] ) ( [lindex $blockage 2] [lindex $blockage 3] ) ;"
puts $file "END BLOCKAGES"
puts $file "NETS [llength $nets] ;"
puts $file [join $nets "\n"]
puts $file "END NETS"
puts $file "END DESIGN"
close $file
