# A netlist with one IDCODE bit's net moved to the other cell of its pair,
# as a metal change would do

if {[llength $argv] != 4} {
    puts "usage: tclsh move_id_bit.tcl NETLIST FIELD INDEX OUTPUT"
    exit 1
}
lassign $argv netlist field index output

set channel [open $netlist r]
set text [read $channel]
close $channel
set prefix [string map {[ \\[ ] \\] . \\.} "u_tap.g_$field\[$index\].u_bit"]
set high_pattern "(\\\\$prefix\\.u_high\\s*\\(\\s*\\.H\\()(\[^)\]*)(\\))"
set low_pattern "(\\\\$prefix\\.u_low\\s*\\(\\s*\\.L\\()(\[^)\]*)(\\))"
if {![regexp $high_pattern $text -> before high_net after] || ![regexp $low_pattern $text -> before low_net after]} {
    puts "no tie cell pair u_tap.g_$field\[$index\].u_bit in $netlist"
    exit 1
}
regsub $high_pattern $text "\\1$low_net\\3" text
regsub $low_pattern $text "\\1$high_net\\3" text
set channel [open $output w]
puts -nonewline $channel $text
close $channel
