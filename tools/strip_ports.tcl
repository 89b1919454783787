# ------------------------------------------------------------------
# strip_ports.tcl
# Copy of a netlist without some output ports
# ------------------------------------------------------------------

# The ports become plain wires, so the cells that drive them stay.

lassign $argv top ports source target
if {$target eq ""} {
    puts stderr "usage: tclsh tools/strip_ports.tcl TOP PORTS IN OUT"
    exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the top module
set pattern "module\\s+[string map {\\ \\\\} $top]\\s*\\(\[^;\]*\\);"
if {![regexp -indices $pattern $text header]} {
    puts stderr "strip_ports: no module $top in $source"
    exit 1
}
lassign $header first last
set list [string range $text $first $last]
regexp {\(([^;]*)\);} $list -> names
set kept {}
set removed {}
foreach name [split $names ,] {
    set name [string trim $name]
    if {$name in $ports} {
        lappend removed $name
    } else {
        lappend kept $name
    }
}
foreach name $ports {
    if {$name ni $removed} {
        puts stderr "strip_ports: $top has no port named $name"
        exit 1
    }
}
set text [string replace $text $first $last "module ${top}([join $kept {, }]);"]

# Declarations
foreach name $ports {
    set declaration "(\\n\\s*)output(\\s*\\\[\[^\\\]\]*\\\])?(\\s+$name\\s*;)"
    if {![regsub $declaration $text {\1wire\2\3} text]} {
        puts stderr "strip_ports: no output declaration of $name"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
