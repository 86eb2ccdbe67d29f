# Worst slack of the hand-off netlist, SPEF and SDC of one mode and corner, against sign-off's

package require json

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set top $::env(TOP)
set tolerance_ps $::env(SLACK_TOLERANCE_PS)

set channel [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel

# Libraries of one corner, the SRAMs by their typical views and the clock
# gates as sign-off reads them
set libs [dict get [list SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(GATE_LIB_DIR)/[file tail $lib]
    }
    read_liberty $lib
}
read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/${top}_$corner.spef
read_sdc $handoff/${top}_${mode}_$corner.sdc

# Setup and hold
set failed 0
foreach {check delay} {setup max hold min} {
    set figure ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $figure]} {
        puts "FAIL $::env(SIGNOFF_REPORT) has no figure $figure"
        set failed 1
        continue
    }
    set signoff_ps [expr {[dict get $figures $figure] * 1000.0}]
    set slack_ps [worst_slack -$delay]
    set difference [expr {$slack_ps - $signoff_ps}]
    set line [format "%s %s %s: %.1f ps here, %.1f ps at sign-off, %+.1f ps" $mode $corner $check $slack_ps $signoff_ps $difference]
    if {abs($difference) <= $tolerance_ps} {
        puts "PASS $line, within $tolerance_ps ps"
    } else {
        puts "FAIL $line, over $tolerance_ps ps"
        set failed 1
    }
    report_checks -path_delay $delay -format full_clock_expanded -digits 1
}
exit $failed
