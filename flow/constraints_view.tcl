# Constraints view of one mode at one corner, read as sign-off reads them

set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}

# One corner a session, and the clock gates from the build's copies
set libs [dict get [list SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(GATE_LIB_DIR)/[file tail $lib]
    }
    read_liberty $lib
}
read_def $::env(RESULTS_DIR)/9_final.def

# The port budgets take the register nearest the mean clock arrival as their
# reference pin. The pick rests on every register's latency, so the
# parasitics are read first and the constraints then, as at sign-off.
read_spef $handoff/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set view_file $handoff/${top}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 3 $view_file

# write_sdc lists the SRAM derates in an order that changes from run to run,
# so they are sorted in place to keep the view the same for the same layout.
set channel [open $view_file]
set lines [split [read -nonewline $channel] \n]
close $channel
set positions [lsearch -all -regexp $lines {^set_timing_derate .*get_lib_cells}]
set sorted [lsort [lmap position $positions { lindex $lines $position }]]
foreach position $positions line $sorted {
    lset lines $position $line
}
set channel [open $view_file w]
puts $channel [join $lines \n]
close $channel
