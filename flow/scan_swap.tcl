source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_libraries
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# The scan twin has two more pins, so the instance is made anew under its
# own name with the nets of D, CLK and QN. SE joins scan_en now, SI waits
# for the stitch after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName] ([$inst getName])"
    }
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
set report [open $reports/scan_swap.rpt w]
puts $report "scan flops   $swapped"
puts $report "plain flops  $plain"
close $report
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

write_db $build/scan_swap.odb
