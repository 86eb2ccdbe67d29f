# Delays of the routed layout at SS and FF, for netlist runs with delays

source flow/corners.tcl
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1

# The layout's merged mode (SIGNOFF_MODE) leaves test_mode and scan_en free,
# so case analysis removes no arc that a bench may toggle.
read_sdc $::env(SDC_FILE)

# Parasitics
# The rules file holds one model, so both corners share one extraction and
# differ only in their cells.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set sdf_dir $::env(SDF_DIR)
write_spef $sdf_dir/$::env(TOP).spef
read_spef $sdf_dir/$::env(TOP).spef

# Delays
# The timer leaves out the set and reset arcs of the flops, which the reset
# check needs, so they are worked out for the file.
foreach corner {SS FF} {
    write_sdf -corner $corner -compute_unused_arcs $sdf_dir/$::env(TOP)_$corner.sdf
}
puts "SDF written for SS and FF"
