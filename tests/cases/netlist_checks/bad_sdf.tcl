# An SDF with one instance given a setup limit of 2 ns, or renamed

if {[llength $argv] != 4 || [lindex $argv 0] ni {setup renamed}} {
    puts "usage: tclsh bad_sdf.tcl setup|renamed SDF INSTANCE OUTPUT"
    exit 1
}
lassign $argv mode sdf instance output

# write_sdf escapes the hierarchy characters of a flat name
set escaped [string map {. \\. [ \\[ ] \\] $ \\$} $instance]
set target "(INSTANCE $escaped)"

set source [open $sdf r]
set sink [open $output w]
set inside 0
set found 0
set changes 0
while {[gets $source line] >= 0} {
    if {[string match "*(INSTANCE *" $line]} {
        set inside [expr {[string trim $line] eq $target}]
        if {$inside} {
            incr found
            if {$mode eq "renamed"} {
                set line [string map [list $target "(INSTANCE ${escaped}_renamed)"] $line]
                incr changes
            }
        }
    } elseif {$inside && $mode eq "setup" && [string match "*(SETUP *" $line]} {
        incr changes [regsub {\([-0-9.]+::[-0-9.]+\)\)$} $line {(2000.000::2000.000))} line]
    }
    puts $sink $line
}
close $source
close $sink
if {$found != 1 || $changes == 0} {
    puts "$instance found $found times in $sdf, $changes lines changed"
    exit 1
}
puts "$instance: $changes lines changed ($mode)"
