# Deliberate test bug for sign-off's fault runs: never use this on a real build.
# It takes the first lockup latch out of the routed netlist and out of the
# chain file, as a scan stitch that forgot it would leave them, so check-scan
# must fail.

set netlist build/limpkin_fec/9_final.v
set chain_file build/limpkin_fec/scan_chains.tsv

# Chain file without the latch, positions numbered again
set channel [open $chain_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept [list [lindex $lines 0]]
set latch ""
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields chain position instance kind
    if {$latch eq "" && $kind eq "lockup"} {
        set latch $instance
        set latch_chain $chain
        continue
    }
    if {$latch ne "" && $chain == $latch_chain} {
        lset fields 1 [expr {$position - 1}]
    }
    lappend kept [join $fields \t]
}
if {$latch eq ""} {
    puts "no lockup latch in $chain_file"
    exit 1
}

# Netlist without the latch, its loads on the net that fed it
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "\n\\s*DLL\\w+ $latch \[^;\]*;" $text cell]} {
    puts "$latch is not in $netlist"
    exit 1
}
set cell_text [string range $text {*}$cell]
if {![regexp {\.D\(([^)]*)\)} $cell_text -> input] || ![regexp {\.Q\(([^)]*)\)} $cell_text -> output]} {
    puts "$latch has no D or Q connection"
    exit 1
}
set text [string replace $text {*}$cell ""]
set moved [regexp -all "***=($output)" $text]
set text [string map [list "($output)" "($input)"] $text]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
set channel [open $chain_file w]
puts $channel [join $kept \n]
close $channel
puts "$latch of chain $latch_chain removed, $moved loads moved from $output to $input"
