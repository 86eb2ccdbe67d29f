# A netlist that shifts clean but captures wrong: a flop's D tied, or two flops swapped in their chain

proc usage {} {
    puts "usage: tclsh bad_capture_netlist.tcl tie NETLIST CHAIN_FILE FLOP OUTPUT"
    puts "       tclsh bad_capture_netlist.tcl swap NETLIST CHAIN_FILE CHAIN POSITION OUTPUT"
    exit 1
}

proc refuse {message} {
    puts $message
    exit 1
}

# Where an instance's text starts and ends, by its escaped or plain name
proc cell_range {name} {
    global text netlist
    set start [string first "\\$name " $text]
    if {$start < 0} {
        set start [string first " $name " $text]
    }
    if {$start < 0} {
        refuse "$name is not in $netlist"
    }
    return [list $start [string first ";" $text $start]]
}

proc pin_net {name pin} {
    global text
    lassign [cell_range $name] start end
    if {![regexp "\\.$pin\\((\[^)\]*)\\)" [string range $text $start $end] -> net]} {
        refuse "$name has no $pin connection"
    }
    return $net
}

proc connect_pin {name pin net} {
    global text
    lassign [cell_range $name] start end
    set cell [string range $text $start $end]
    set replacement ".$pin\([string map {\\ \\\\ & \\&} $net]\)"
    if {![regsub "\\.$pin\\(\[^)\]*\\)" $cell $replacement cell]} {
        refuse "$name has no $pin connection"
    }
    set text [string replace $text $start $end $cell]
}

# The scan input of a chain element: SI of a flop, D of a lockup latch
proc scan_pin {kind} {
    return [expr {$kind eq "flop" ? "SI" : "D"}]
}

set mode [lindex $argv 0]
switch -- $mode {
    tie {
        if {[llength $argv] != 5} usage
        lassign $argv mode netlist chain_file flop output
    }
    swap {
        if {[llength $argv] != 6} usage
        lassign $argv mode netlist chain_file chain position output
    }
    default usage
}

# Chain rows by chain and position
set channel [open $chain_file r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] row_chain row_position instance kind
    dict set rows $row_chain $row_position [list $instance $kind]
    if {$mode eq "tie" && $instance eq $flop} {
        set found [list $row_chain $row_position $kind]
    }
}
close $channel

set channel [open $netlist r]
set text [read $channel]
close $channel

switch -- $mode {
    tie {
        if {![info exists found] || [lindex $found 2] ne "flop"} {
            refuse "$flop is no flop of $chain_file"
        }
        connect_pin $flop D "1'b0"
        puts "D of $flop, position [lindex $found 1] of chain [lindex $found 0], tied to 0"
    }
    swap {
        # The pair runs in the order second, first, and the element after the
        # pair takes what the first flop drove. Length and polarity stay.
        set elements {}
        foreach offset {0 1 2} {
            set key [expr {$position + $offset}]
            if {![dict exists $rows $chain $key]} {
                refuse "chain $chain has no element at position $key"
            }
            lappend elements [dict get $rows $chain $key]
        }
        lassign $elements first second after
        if {[lindex $first 1] ne "flop" || [lindex $second 1] ne "flop"} {
            refuse "positions $position and [expr {$position + 1}] of chain $chain are not both flops"
        }
        set first_name [lindex $first 0]
        set second_name [lindex $second 0]
        set after_name [lindex $after 0]
        set after_pin [scan_pin [lindex $after 1]]
        set into_first [pin_net $first_name SI]
        set into_second [pin_net $second_name SI]
        set into_after [pin_net $after_name $after_pin]
        connect_pin $second_name SI $into_first
        connect_pin $first_name SI $into_after
        connect_pin $after_name $after_pin $into_second
        puts "$first_name and $second_name, positions $position and [expr {$position + 1}] of chain $chain, swapped in the chain"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
