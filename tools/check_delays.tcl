# Reads a poppy log and timing check report of a run with SDF

if {[llength $argv] != 4} {
    puts "usage: tclsh check_delays.tcl NAME LOG TCHK_REPORT CONSTANT_WIRES"
    exit 1
}
lassign $argv name log report constant_wires

proc fail {message} {
    puts "FAIL $::name: $message"
    exit 1
}

# Annotation summary
set channel [open $log r]
set summary ""
set unit ""
while {[gets $channel line] >= 0} {
    if {$summary eq "" && [string match {\[sdf\] *} $line]} {
        set summary $line
    }
    regexp {^\[tchk\] timing checks \(.*unit ([0-9a-z]+)\)} $line -> unit
}
close $channel
if {$summary eq ""} {
    fail "no \[sdf\] line in $log"
}
if {$unit eq ""} {
    fail "no \[tchk\] line with a time unit in $log"
}
set pattern {cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);.* skipped constructs (\d+); parse errors (\d+);.* macro shells: (\d+)/(\d+) matched}
if {![regexp $pattern $summary -> cells cell_total not_found mismatched iopaths iopaths_applied \
          wires wires_applied unresolved checks checks_applied skipped parse_errors macros macro_total]} {
    fail "unread annotation summary: $summary"
}
if {$cells != $cell_total || $not_found || $mismatched} {
    fail "$cells of $cell_total cells annotated, $not_found not found, $mismatched of another type"
}
if {$iopaths != $iopaths_applied || $checks != $checks_applied} {
    fail "$iopaths_applied of $iopaths IOPATH and $checks_applied of $checks TIMINGCHECK entries applied"
}

# The simulator leaves the port wires of constant outputs unannotated.
if {$unresolved || $wires - $wires_applied != $constant_wires} {
    fail "$wires_applied of $wires INTERCONNECT entries applied, $unresolved unresolved, $constant_wires expected left out"
}
if {$skipped || $parse_errors} {
    fail "$skipped SDF constructs skipped, $parse_errors parse errors"
}
if {$macros != $macro_total} {
    fail "$macros of $macro_total macros annotated at their pins"
}
puts "$name: SDF on $cells cells and $macros macros, $iopaths_applied IOPATH, $wires_applied of $wires INTERCONNECT,\
      $checks_applied TIMINGCHECK entries"

# Timing checks
set channel [open $report r]
set header [gets $channel]
if {$header ne "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"} {
    fail "unknown header in $report: $header"
}
set failed 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8 || ![string is integer -strict [lindex $fields 0]]} {
        fail "unread line in $report: $line"
    }
    lassign $fields time instance cell check
    if {[incr failed] <= 10} {
        puts "timing check $check failed at $time on $instance ($cell), short by [lindex $fields 7] (unit $unit)"
    }
}
close $channel
if {$failed} {
    fail "$failed timing checks failed"
}
puts "$name: no timing check failed"
