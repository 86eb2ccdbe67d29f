# Scan flops in place of the core and register domain flops

source flow/setup.tcl
source flow/netlist.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Flop swap
# DFFHQNxN becomes SDFHxN of the same threshold, which stores the same value
# on QN. TAP flops on tck, and the asynchronous-reset flops, keep their cells.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> size flavor]} {
        continue
    }
    if {[clock_root [$inst findITerm CLK]] ni {core_clk lite_clk}} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept TAP flops kept"

# Clock gates open while the chains shift
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "Scan swap: $gates clock gates take scan_en"

# Tie cells left without loads
# The IDCODE bits' pairs keep their open cell.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![string match u_tap.g_*.u_bit.u_* [$inst getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

global_connect
write_db $::env(RESULTS_DIR)/3_scan_swap.odb
write_def $::env(RESULTS_DIR)/3_scan_swap.def
