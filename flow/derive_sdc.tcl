# Writes an SDC of another speed grade from a release's file by replacing
# each figure that a period sets. Usage: tclsh flow/derive_sdc.tcl TABLE IN OUT
lassign $argv table input output
set name [file tail $input]

proc count_of {text figure} {
    regexp -all -- "(^|\[^0-9.\])[string map {. \\.} $figure](?!\[0-9.\])" $text
}

set source [open $input]
set text [read $source]
close $source

# FIGURES OF THIS FILE
set figures {}
set table_file [open $table]
foreach line [split [read $table_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]] \
            || ![string is integer [lindex $line 3]]} {
        puts stderr "derive_sdc: unreadable line in $table: $line"
        exit 1
    }
    if {[lindex $line 0] eq $name} {
        lappend figures [lrange $line 1 3]
    }
}
close $table_file
if {![llength $figures]} {
    puts stderr "derive_sdc: $table lists no figure of $name"
    exit 1
}

# CHECKS AND REPLACEMENT
# A figure that appears more or less often than listed, or a grade value that
# the release's file already holds, would make the result ambiguous.
set failed 0
foreach figure $figures {
    lassign $figure old new expected
    set found [count_of $text $old]
    if {$found != $expected} {
        puts stderr "derive_sdc: $name holds $old $found times, expected $expected"
        set failed 1
    }
    if {[count_of $text $new] > 0} {
        puts stderr "derive_sdc: $name already holds the grade's value $new"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
foreach figure $figures {
    lassign $figure old new
    regsub -all -- "(^|\[^0-9.\])[string map {. \\.} $old](?!\[0-9.\])" $text "\\1$new" text
}
foreach figure $figures {
    lassign $figure old new expected
    if {[count_of $text $old] || [count_of $text $new] != $expected} {
        puts stderr "derive_sdc: replacing $old in $name went wrong"
        exit 1
    }
}

set result [open $output.new w]
puts -nonewline $result $text
close $result
file rename -force $output.new $output
puts "derive_sdc: $name, [llength $figures] figures replaced"
