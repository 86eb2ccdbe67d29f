# Global and detailed routing, repair on global routes, fillers

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/sram_budget.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Global route
# Signals and clocks stay on M2 to M7, under the M8 and M9 power mesh. A route
# that cannot remove its overflow stops the run here.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[catch {global_route -guide_file $::env(RESULTS_DIR)/route.guide \
                -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt} message]} {
    error "global route left overflow, see $::env(REPORTS_DIR)/congestion.rpt: $message"
}

# Repair on global routes
estimate_parasitics -global_routing
report_corners "Global route:"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# HOLD_REPAIR_ARGS may add the router's own options, to pad only the ends
# that miss the margin
set hold_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_args $::env(HOLD_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_args
detailed_placement
if {[catch {global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide \
                -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt} message]} {
    error "global route left overflow after repair, see $::env(REPORTS_DIR)/congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_corners "Repaired on global routes:"
report_design_area

# Fillers
# Decaps and fillers go in ahead of detailed routing, so that the router
# keeps its wires clear of their metal. The wide decaps keep the count of
# filler instances down.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Detailed route
# A route that ends with violations stops the run. Its database is kept
# under another name for the search.
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
report_wire_length -detailed_route -summary
set file [open $::env(REPORTS_DIR)/route_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "Detailed route: $violations violations"
if {$violations} {
    write_db $::env(RESULTS_DIR)/8_route_failed.odb
    write_def $::env(RESULTS_DIR)/8_route_failed.def
    error "detailed routing left $violations violations, see $::env(REPORTS_DIR)/route_drc.rpt"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing
# here. It stays in so that the step is the same on a kit with rules.
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

write_db $::env(RESULTS_DIR)/8_route.odb
write_def $::env(RESULTS_DIR)/8_route.def
