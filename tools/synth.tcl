# Synthesis of limpkin_fec at the slow corner

set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and SLVT is kept off flops, latches and clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
              DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Registers
# Every register keeps its name and polarity, so the sign-off RTL check can
# pair them, and the instantiated clock gates stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
# The IDCODE bits' tie cells are kept in pairs, one of each with its output
# open, so that a bit can be changed in metal.
set id_cells [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $id_cells] != 30} {
    error "expected 30 IDCODE tie cells, found [llength $id_cells]"
}
set_dont_touch $id_cells

synthesize -stages $::env(STAGES_DIR)
report_results
report_cell_usage -flat > $::env(REPORTS_DIR)/synth_cells.txt
report_checks -path_count 20 > $::env(REPORTS_DIR)/synth_checks.txt
write_netlist $::env(NETLIST)
