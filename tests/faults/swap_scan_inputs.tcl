# Deliberate test bug for sign-off's fault runs: never use this on a real build.
# It exchanges the scan inputs of flops 200 and 203 of chain 7 in the routed
# netlist, as a wrong stitch would, so check-scan must fail.

set netlist build/limpkin_fec/9_final.v
set chain_file build/limpkin_fec/scan_chains.tsv
set chain 7
set positions {200 203}

# The two flops, from the chain file
set flops {}
set channel [open $chain_file]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] row_chain position instance kind
    if {$row_chain == $chain && $position in $positions} {
        if {$kind ne "flop"} {
            puts "position $position of chain $chain is a $kind, not a flop"
            exit 1
        }
        lappend flops $instance
    }
}
close $channel
if {[llength $flops] != 2} {
    puts "chain $chain has no flops at positions $positions in $chain_file"
    exit 1
}

# Each flop's cell text, by its escaped name
set channel [open $netlist]
set text [read $channel]
close $channel
set cells {}
foreach flop $flops {
    set start [string first "\\$flop " $text]
    if {$start < 0} {
        puts "$flop is not in $netlist"
        exit 1
    }
    set end [string first ";" $text $start]
    if {![regexp {\.SI\(([^)]*)\)} [string range $text $start $end] -> net]} {
        puts "$flop has no SI connection"
        exit 1
    }
    lappend cells [list $start $end $net]
}

# Each cell takes the other's net, the later cell in the file first so that
# the earlier one's offsets hold
lassign $cells first second
set edits [list [list {*}[lrange $first 0 1] [lindex $second 2]] [list {*}[lrange $second 0 1] [lindex $first 2]]]
foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit start end net
    regsub {\.SI\([^)]*\)} [string range $text $start $end] ".SI($net)" changed
    set text [string replace $text $start $end $changed]
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "scan inputs of [join $flops { and }] exchanged in $netlist"
