source flow/settings.tcl
set_thread_count 4

set design $::env(CHECK_DB)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_views
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_def $design
}
set block [ord::get_db_block]
set slvt_limit 28.0

set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]
proc say {line} {
    puts $line
    if {$::report ne ""} {
        puts $::report $line
    }
}

proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# COUNT
# Taps, fill and decap carry no logic and have no Vt of their own, so they
# count only towards utilization.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set flavour_of {L LVT R RVT SL SLVT}
foreach flavour [dict values $flavour_of] {
    set count($flavour) 0
    set area($flavour) 0.0
}
set cells 0
set unknown {}
set placed_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} continue
    set placed_area [expr {$placed_area + [area_of $master]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    if {[$master getType] in $physical || [regexp {^(TAPCELL|DECAP)} $name]} {
        set tap_area [expr {$tap_area + [area_of $master]}]
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        lappend unknown $name
        continue
    }
    set flavour [dict get $flavour_of $suffix]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [area_of $master]}]
    incr cells
}

# REPORT
say "threshold voltages of $design"
say [format "%-5s %8s %8s %10s" vt cells share_% area_um2]
foreach flavour [dict values $flavour_of] {
    say [format "%-5s %8d %8.2f %10.2f" $flavour $count($flavour) [expr {100.0 * $count($flavour) / max($cells, 1)}] $area($flavour)]
}
say [format "%-5s %8d" total $cells]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $placed_area / $core_area}]
say [format "core %.1f um2: macros %.1f, taps %.1f, cells %.1f um2" $core_area $macro_area $tap_area \
    [expr {$placed_area - $macro_area - $tap_area}]]
lassign $placed_utilization lowest highest
say [format "utilization %.1f%%, floorplan set for %.0f%% at the start and %.0f to %.0f%% once placed" \
    $utilization $target_utilization $lowest $highest]

set failed 0
if {$cells == 0} {
    say "FAIL vt_cells: no standard cell found"
    incr failed
}
if {[llength $unknown]} {
    say "FAIL vt_names: [llength $unknown] cells of no known Vt, such as [lindex $unknown 0]"
    incr failed
}
set share [expr {100.0 * $count(SLVT) / max($cells, 1)}]
if {$share > $slvt_limit} {
    say [format "FAIL vt_slvt: %.2f%% of standard cells are SLVT, limit %.0f%%" $share $slvt_limit]
    incr failed
} else {
    say [format "PASS vt_slvt: %.2f%% of standard cells are SLVT, limit %.0f%%" $share $slvt_limit]
}
exit [expr {$failed > 0}]
