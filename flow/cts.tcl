# Clock trees, timing repair at the slow and fast corners, detailed placement

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl
source flow/summary.tcl
read_db $::env(RESULTS_DIR)/6_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform prices clock wires at 51 ohm/um, but the trees are routed on
# M5, which has 19.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so their pins are hung on the register tree later.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "core_clk"} {
            error "[$inst getName] is not clocked by core_clk"
        }
        lappend sram_pins $pin
        $pin disconnect
    }
}

# Trees
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_skew_limit
set ::clock_tree_built 1

# SRAM clocks from the register tree
# Each macro gets a buffer beside the nearest leaf of the ungated core_clk
# tree, fed from the leaf's own input, so that it is clocked with the
# registers around it and the leaf keeps its load.
proc behind_gate {net} {
    while {![llength [$net getBTerms]]} {
        set inst [[driver_of $net] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} {
        continue
    }
    set output [$inst findITerm Y]
    set registers [lsearch -all -regexp [lmap load [loads_of [$output getNet]] { [[$load getInst] getMaster] getName }] {^(SDFH|DFF)}]
    if {[llength $registers] && [clock_root $output] eq "core_clk" && ![behind_gate [$output getNet]]} {
        lappend leaves $inst
    }
}

set buffer_master [$db findMaster $clock_buffer]
set index 0
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s beside %s, %.1f um from its pin" [[$pin getInst] getName] [$nearest getName] \
        [expr {double($nearest_distance) / $dbu}]]
    incr index
}

# lite_clk balanced to core_clk
# The two clocks are timed together, so lite_clk's root gets a chain of tree
# buffers until its registers are clocked with core_clk's at SS, to within
# half the delay of one buffer.
estimate_parasitics -placement
set core_arrival [mean_clock_arrival core_clk SS]
set lite_arrival [mean_clock_arrival lite_clk SS]
set pin_box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set chain_place [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 3.0}]]
set stages 0
set stage_delay 0.0
while {$core_arrival - $lite_arrival > max($stage_delay / 2.0, 2.0)} {
    if {$stages == 20} {
        error "lite_clk is still [format %.1f [expr {$core_arrival - $lite_arrival}]] ps ahead of core_clk after $stages buffers"
    }
    insert_buffer -net lite_clk -buffer_cell $clock_buffer -location $chain_place \
        -buffer_name lite_clk_delay -net_name lite_clk_delay
    estimate_parasitics -placement
    set arrival [mean_clock_arrival lite_clk SS]
    set stage_delay [expr {$arrival - $lite_arrival}]
    set lite_arrival $arrival
    incr stages
}
detailed_placement
estimate_parasitics -placement
puts "Clock balance: lite_clk delayed by $stages buffers"
foreach clock {core_clk lite_clk tck} {
    puts [format "Clock %s: mean register arrival %.1f ps at SS, %.1f ps at FF" $clock \
        [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF]]
}

# Constraints on the built tree
# Port budgets count from the mean register arrival, which only a built tree
# gives.
read_sdc $::env(SDC_FILE)

# Timing repair
estimate_parasitics -placement
report_corners "Before repair:"
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    set hold_args $::env(HOLD_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_args
detailed_placement
check_placement -verbose

# scan_en tree
# scan_en switches every scan flop and clock gate, so it must leave its port
# through a tree of buffers. Inverters in the tree come in pairs.
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
        incr enable_pins
    }
}
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
set depth 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [loads_of $net]
        set widest [expr {max($widest, [llength $loads])}]
        foreach load $loads {
            set inst [$load getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[[$load getMTerm] getName] eq "SE"} {
                incr reached
            }
        }
    }
    set nets $next
    incr depth
}
puts "scan_en tree: $reached of $enable_pins enable pins, $depth levels, at most $widest loads a net"
if {$reached != $enable_pins || [llength [loads_of [[$block findBTerm scan_en] getNet]]] > 1 || $widest > 64} {
    error "scan_en has no proper buffer tree"
}

# Reports
estimate_parasitics -placement
report_corners "After repair:"
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/7_cts.odb
write_def $::env(RESULTS_DIR)/7_cts.def
