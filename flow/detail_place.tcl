# Design repair, timing repair and detailed placement

source flow/settings.tcl
source flow/setup.tcl
read_db $::env(RESULTS_DIR)/5_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/spares.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_detail_place.odb
write_def $::env(RESULTS_DIR)/6_detail_place.def
write_verilog $::env(RESULTS_DIR)/6_detail_place.v
