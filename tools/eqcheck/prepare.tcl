# ----------------------------------------------------------------------------
# prepare.tcl  Copies a netlist with the scan outputs made internal
# ----------------------------------------------------------------------------

# tclsh tools/eqcheck/prepare.tcl NETLIST COPY PORT..
# The RTL drives the scan outputs low and the layout drives them from the
# chains, so the reference drops them and the copy keeps them as wires.
lassign $argv source copy
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The header of the top module ends at its first ");".
if {![regexp -indices {module\s+ftu\s*\(([^;]*)\);} $text header list]} {
    error "$source: no module ftu"
}
set head [string range $text [lindex $list 0] [lindex $list 1]]

foreach port $ports {
    set names [lmap name [split $head ,] {string trim $name}]
    set kept  [lsearch -all -inline -not -exact $names $port]
    if {[llength $kept] == [llength $names]} {
        error "$source: ftu has no port $port"
    }
    set head [join $kept ", "]

    set pattern "output\\s+(\\\[\[^\]\]*\\\]\\s*)?\\\\?$port\\s*;"
    if {![regsub $pattern $text "wire \\1$port ;" text]} {
        error "$source: no declaration of output $port"
    }
}

# The declarations above may have moved the header, so it is found again.
regexp -indices {module\s+ftu\s*\(([^;]*)\);} $text header list
set text [string replace $text [lindex $list 0] [lindex $list 1] $head]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
