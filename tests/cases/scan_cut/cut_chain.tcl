lassign $argv good bad chain position

set file [open $good]
set statements [split [read $file] ";"]
close $file

# CHAIN CELLS
# Only the pins that carry the chain are indexed: repeater inputs, scan
# flop SI and lockup latch D as loads, and their outputs as the next net.
set index 0
foreach statement $statements {
    if {[regexp {^\s*(BUF|HB|INV|SDF|DLL)\S*\s} $statement -> kind]} {
        set pins [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $statement] {
            dict set pins $pin $net
        }
        switch $kind {
            SDF {set load SI; set output QN}
            DLL {set load D; set output Q}
            default {set load A; set output Y}
        }
        if {[dict exists $pins $load] && [dict exists $pins $output]} {
            dict lappend loads [dict get $pins $load] [list $index $kind [dict get $pins $output]]
        }
    }
    incr index
}

# WALK
# From each net the search runs through repeaters to the next scan flop or
# latch. A flop's QN also feeds logic, whose repeaters lead nowhere here.
proc next_link {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net in $seen || ![dict exists $::loads $net]} continue
        lappend seen $net
        foreach load [dict get $::loads $net] {
            lassign $load statement kind output
            if {$kind in {SDF DLL}} {
                return $load
            }
            lappend queue $output
        }
    }
    error "the chain ends at net $net"
}

set net "scan_in\[$chain\]"
set flops 0
while {$flops < $position} {
    lassign [next_link $net] statement kind net
    if {$kind eq "SDF"} {
        incr flops
    }
}

set text [lindex $statements $statement]
if {![regsub {\.SI\(\s*[^()]*?\s*\)} $text {.SI(1'b0)} text]} {
    error "no SI pin in statement $statement"
}
lset statements $statement $text
regexp {^\s*\S+\s+(\S+)} $text -> name
puts "chain $chain cut in front of flop $position ($name)"

set file [open $bad w]
puts -nonewline $file [join $statements ";"]
close $file
