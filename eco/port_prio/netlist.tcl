# NETLIST READER
# The synthesized netlist is flat, one module of cell instances with named
# pin connections. Names lose their escape here, as in the database.
proc plain_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Fills cell_master(name), cell_pins(name) as a list of pin and net, and
# net_pins(net) as a list of cell and pin. A line that fits none of the
# expected forms stops the run.
proc read_flat_netlist {file} {
    global cell_master cell_pins net_pins port_names
    array unset cell_master
    array unset cell_pins
    array unset net_pins
    set port_names {}
    set in [open $file r]
    set cell ""
    set in_header 1
    while {[gets $in line] >= 0} {
        if {$in_header} {
            if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range high low name]} {
                if {$range eq ""} {
                    lappend port_names $name
                } else {
                    for {set bit $low} {$bit <= $high} {incr bit} {
                        lappend port_names "$name\[$bit\]"
                    }
                }
                continue
            }
            if {[regexp {^\s*wire\s} $line]} {
                continue
            }
        }
        if {[regexp {^\s*$|^/\*|^module |^\s*endmodule} $line]} {
            set in_module_line [expr {[regexp {^module } $line] && ![regexp {\);\s*$} $line]}]
            continue
        }
        if {[info exists in_module_line] && $in_module_line} {
            set in_module_line [expr {![regexp {\);\s*$} $line]}]
            continue
        }
        if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($} $line -> master name]} {
            set in_header 0
            set cell [plain_name $name]
            set cell_master($cell) $master
            set cell_pins($cell) {}
            continue
        }
        if {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
            set net [string trim $net]
            if {[string index $net 0] eq "\{"} {
                # A bus pin takes a list of nets, the highest bit first.
                set bits [regexp -all -inline {\\\S+ |[A-Za-z_][A-Za-z0-9_$.\[\]]*|[0-9]+'b[01]} [string range $net 1 end-1]]
                set bit [llength $bits]
                foreach text $bits {
                    incr bit -1
                    set net [plain_name $text]
                    lappend cell_pins($cell) "$pin\[$bit\]" $net
                    lappend net_pins($net) $cell "$pin\[$bit\]"
                }
                continue
            }
            set net [plain_name $net]
            if {$net ne ""} {
                lappend cell_pins($cell) $pin $net
                lappend net_pins($net) $cell $pin
            }
            continue
        }
        if {[regexp {^\s*\);$} $line]} {
            set cell ""
            continue
        }
        close $in
        error "netlist line not understood: $line"
    }
    close $in
}
