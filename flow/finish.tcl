# Final database, netlist and timing on extracted parasitics

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(FINISH_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Checks
check_placement -verbose
set wiring_faults [check_wiring]
puts "Wiring: $wiring_faults faults"
if {$wiring_faults} {
    error "the routed layout has $wiring_faults wiring faults"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/9_final.odb
write_def $::env(RESULTS_DIR)/9_final.def
write_verilog -remove_cells $filler_cells $::env(RESULTS_DIR)/9_final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/9_final.spef
read_spef $::env(RESULTS_DIR)/9_final.spef
report_corners "Extracted:"
set report $::env(REPORTS_DIR)/final_timing.txt
file delete $report
foreach corner {SS FF} {
    report_checks -path_delay max -group_path_count 20 -format end -scenes $corner >> $report
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scenes $corner >> $report
    report_checks -path_delay min -group_path_count 20 -format end -scenes $corner >> $report
    report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 -scenes $corner >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
