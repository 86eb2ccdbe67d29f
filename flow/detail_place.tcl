# Design repair, timing repair and detailed placement

source flow/settings.tcl
source flow/setup.tcl
read_db $::env(RESULTS_DIR)/5_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/spares.tcl

# Input buffers
# Timing-driven placement can take out a buffer that buffer_ports put on an
# input (core_rst_n's, in the layout of one RTL), and sign-off wants a
# buffer at every signal input, so one that has lost it gets it again here,
# kept from later repairs.
# The scan inputs, which the stitch joins to their chains after placement,
# are left as they are.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[$bterm getName] in $clock_ports || [string match scan_in* [$bterm getName]] || [llength $loads] == 0} {
        continue
    }
    set first_load [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first_load getName]]} {
        continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set pattern [string map {[ \\[ ] \\]} [$net getName]]
    set buffer [insert_buffer -net $pattern -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name ${name}_input -net_name ${name}_buffered]
    set_dont_touch $buffer
    puts "Input buffer put back on [$bterm getName]: $buffer"
}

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
