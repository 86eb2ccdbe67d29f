# Deliberate test bug for sign-off's fault runs: never use this on a real build.
# It ties the compare result of survivor bank 3's BIST collar to 'match' in the
# routed netlist, so the memory fault that check-bist plants there goes unseen
# and check-bist must fail.

set netlist build/limpkin_fec/9_final.v
set flop {u_trellis.u_survivor.u_survivor_bank3.bist_fail$_DFF_P_}

set channel [open $netlist]
set text [read $channel]
close $channel
set name [string map {\\ \\\\ . \\. $ \\$ \[ \\\[ \] \\\]} "\\$flop"]
if {![regexp -indices "$name \[^;\]*\\.D\\((\[^)\]*)\\)" $text -> input]} {
    puts "$flop with a D connection is not in $netlist"
    exit 1
}
set text [string replace $text {*}$input "1'b0"]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "$flop held at 0 (match) in $netlist"
