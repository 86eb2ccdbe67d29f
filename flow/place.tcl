# Global placement, timing-driven

source flow/settings.tcl
source flow/setup.tcl
read_db $::env(RESULTS_DIR)/3_scan_swap.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read select above the macro row
# The 5:1 select that gathers the survivor banks' read data goes into a box
# over the macro row. Placed in the bank channels, its cells and the bank
# pins both sit low in the row, so every net between them runs across the
# banks on M6, the only horizontal layer there. From the box, the same
# wire length can run above the row on M2, M4 and M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {DFF|SDF|DLL|DHL|^ICG} [$master getName]]}]
}

# Combinational cells reached from nets, forward through inputs or backward
# through outputs
proc cone {nets depth direction} {
    if {$direction eq "forward"} {
        set enter isInputSignal
        set leave isOutputSignal
    } else {
        set enter isOutputSignal
        set leave isInputSignal
    }
    set found [dict create]
    for {set step 0} {$step < $depth && [llength $nets]} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm $enter] || [sequential $inst] || [dict exists $found $inst]} {
                    continue
                }
                dict set found $inst 1
                foreach other [$inst getITerms] {
                    if {[$other $leave] && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set read_nets {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
        foreach iterm [$inst getITerms] {
            if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend read_nets [$iterm getNet]
            }
        }
    }
}
set select_nets {}
foreach inst [$block getInsts] {
    foreach pattern $read_select_registers {
        if {[string match $pattern [$inst getName]]} {
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                lappend select_nets [$data getNet]
            }
            break
        }
    }
}
set from_banks [cone $read_nets 8 forward]
set to_registers [cone $select_nets 8 backward]

# One box over the mouth of each channel between two banks. The ACS array
# above the middle of the row keeps its rows, and so does the RS decoder over
# the frame buffers: bank 4, which faces frame buffer 0, is served from the
# box at banks 2 and 3.
set sides [dict create]
set y_top 0
foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MY"} {
        set middle [expr {[$box xMax] + round($channel_width * $dbu / 2)}]
    } else {
        set middle [expr {[$box xMin] - round($channel_width * $dbu / 2)}]
    }
    dict lappend sides $middle $bank
    set y_top [expr {max($y_top, [$box yMax])}]
}
set channels [dict keys [dict filter $sides script {middle facing} { expr {[llength $facing] == 2} }]]
set y_low [expr {$y_top + round($macro_halo * $dbu)}]
set y_high [expr {$y_low + round($select_band * $dbu)}]
set half_width [expr {round($select_width * $dbu / 2)}]

set region [odb::dbRegion_create $block read_select]
$region setRegionType INCLUSIVE
foreach middle $channels {
    odb::dbBox_create $region [expr {$middle - $half_width}] $y_low [expr {$middle + $half_width}] $y_high
    puts [format "Read select box: %.2f %.2f %.2f %.2f um" [expr {double($middle - $half_width) / $dbu}] \
        [expr {double($y_low) / $dbu}] [expr {double($middle + $half_width) / $dbu}] [expr {double($y_high) / $dbu}]]
}
set group [odb::dbGroup_create $region read_select]
set members 0
set area 0.0
dict for {inst unused} $from_banks {
    if {[dict exists $to_registers $inst]} {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "Read select: %d cells, %.1f um2" $members $area]
if {$members == 0} {
    error "no read select cells between the survivor banks and $read_select_registers"
}

buffer_ports
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
