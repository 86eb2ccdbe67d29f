# Deliberate test bug for sign-off's fault runs: never use this on a real build.
# It swaps the places of s_axis_tvalid and s_axis_tlast in the placed DEF, so
# the pins leave the written order and check-floorplan must fail.

set layout build/limpkin_fec/6_detail_place.def
set pins {s_axis_tvalid s_axis_tlast}

set channel [open $layout]
set text [read $channel]
close $channel

# Each pin's point, within its own entry of the PINS section
set places {}
foreach pin $pins {
    if {![regexp -indices "\n\\s*- $pin \\+ NET \[^;\]*?\\+ (?:PLACED|FIXED) \\( (\[0-9\]+ \[0-9\]+) \\)" $text -> point]} {
        puts "$pin has no placed point in $layout"
        exit 1
    }
    lappend places $point
}
lassign $places first second
set first_point [string range $text {*}$first]
set second_point [string range $text {*}$second]
if {$first_point eq $second_point} {
    puts "$pins stand at one point in $layout"
    exit 1
}

# The later point first, so that the earlier one's offsets hold
foreach {place point} [lsort -stride 2 -index {0 0} -integer -decreasing [list $first $second_point $second $first_point]] {
    set text [string replace $text {*}$place $point]
}

set channel [open $layout w]
puts -nonewline $channel $text
close $channel
puts "[join $pins { and }] swapped in $layout ($first_point and $second_point)"
