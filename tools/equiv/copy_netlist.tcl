# Copy of a netlist for the equivalence check
#   tclsh copy_netlist.tcl IN OUT [-top NAME] [-remove PORT].. [-drop CELLS] [-swap {FROM TO}]
#       [-renames FILE]

set input [lindex $argv 0]
set output [lindex $argv 1]
set top dwb
set removed {}
set dropped {}
set swap {}
set renames {}
foreach {option value} [lrange $argv 2 end] {
    switch -- $option {
        -top { set top $value }
        -remove { lappend removed $value }
        -drop { set dropped $value }
        -swap { set swap $value }
        -renames { set renames $value }
        default { error "unknown option $option" }
    }
}
if {$swap ne "" && [llength $swap] != 2} {
    error "-swap takes one argument, {FROM TO}"
}

set file [open $input]
set text [read $file]
close $file

set header "module\\s+$top\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header $text whole list]} {
    error "no module header for $top in $input"
}
set ports [string map {\n " " , " "} [string range $text {*}$list]]

# Ports taken off
# Each becomes a wire, so the cells that drove it stay in the netlist.
foreach port $removed {
    set index [lsearch -exact $ports $port]
    if {$index < 0} {
        error "port $port is not in the header of $top"
    }
    set ports [lreplace $ports $index $index]
    set declaration "\n(\[ \t\]*)output(\[ \t\]+\\\[\[^\]\]+\\\])?\[ \t\]+$port\[ \t\]*;"
    if {[regsub $declaration $text "\n\\1wire\\2 $port;" text] != 1} {
        error "no output declaration of $port in $input"
    }
    puts "port $port taken off"
}
regexp -indices $header $text whole list
set text [string replace $text {*}$list [join $ports ",\n    "]]

# Fill and tap cells
if {$dropped ne ""} {
    set instance "\n\[ \t\]*(?:$dropped)\[ \t\]+\\S+\[ \t\]*\\(\[ \t\]*\\);"
    set count [regsub -all $instance $text "" text]
    if {[regexp "\n\[ \t\]*((?:$dropped))\[ \t\]+(\\S+)" $text whole cell name]} {
        error "instance $name of $cell has connections"
    }
    puts "$count fill and tap cells dropped"
}

# One changed cell, the first of its kind in the file
if {$swap ne ""} {
    lassign $swap from to
    if {![regexp -indices "\n\[ \t\]*($from)\[ \t\]+(\\S+)" $text whole cell name]} {
        error "no cell $from in $input"
    }
    puts "instance [string range $text {*}$name] changed from $from to $to"
    set text [string replace $text {*}$cell $to]
}

# Spare flops that stand for registers of the RTL take the names that
# synthesis gave those registers, so that the checker pairs them by name.
# Each line of the file holds an instance and its new name.
if {$renames ne ""} {
    set file [open $renames]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line from to
        set old " $from ("
        set first [string first $old $text]
        if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
            close $file
            error "instance $from is not in $input exactly once"
        }
        set text [string replace $text $first [expr {$first + [string length $old] - 1}] " \\$to  ("]
        puts "instance $from renamed $to"
    }
    close $file
}

set file [open $output w]
puts -nonewline $file $text
close $file
