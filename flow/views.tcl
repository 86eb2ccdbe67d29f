# Hand-off views of the routed block, one kind of view a session

source flow/settings.tcl
source flow/netlist.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set top $::env(TOP)

# One corner a session
# With several corners loaded, the fast model would take the slow corner's
# clock-to-output, which hides hold misses at the top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
set libs [dict get [list SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/9_final.odb
set ::clock_tree_built 1

# Timing model of one mode
# The model is written without the input drivers, since write_timing_model
# would count them into every arc. The top drives the pins with its own cells.
# The constraints are read before the parasitics, so the port loads are timed.
if {$view eq "model"} {
    set ::timing_view 1
    read_sdc $::env(SDC_FILE)
    read_spef $handoff/${top}_$corner.spef
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $handoff/${top}_${mode}_$corner.lib
    exit
}

# Spare cells
# Every spare_* instance, gates and their tie cells alike, with the net on
# each signal pin ("-" where none is connected)
if {$view eq "spares"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set pins {}
        set use [expr {[regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]] ? "tie" : "free"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            lappend pins [$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
            # A gate is in use once an output drives a load or an input leaves its group's tie nets
            if {$use eq "free" && $net ne "NULL"} {
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set use used
                }
                if {[$iterm isInputSignal] && ![string match spare_*_low [$net getName]] && ![string match spare_*_high [$net getName]]} {
                    set use used
                }
            }
        }
        lassign [$inst getLocation] x y
        lappend rows [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $use [join [lsort $pins] " "]]
    }
    set file [open $handoff/${top}_spares.tsv w]
    puts $file "# Spare cells of $top as routed, gates and tie cells, written by flow/views.tcl from the routed database."
    puts $file "# use is free, used (joined into the logic by a metal change) or tie; pins gives the net on each signal pin, - where none is connected."
    puts $file "instance\tcell\tx_um\ty_um\torientation\tuse\tpins"
    foreach row [lsort $rows] {
        puts $file $row
    }
    close $file
    puts "Spare cells: [llength $rows]"
    exit
}

if {$view ne "abstract"} {
    error "unknown view '$view'"
}

# Scan chains
# The chains are traced again in the final netlist, from scan_in through the
# repair buffers to each scan input, so the files give what was built. They
# must follow the order that the scan stitch wrote.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc next_link {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach load [loads_of $net] {
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
                lappend found [list cell $inst]
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set stitched [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $stitched
set planned {}
while {[gets $stitched line] >= 0} {
    lassign [split $line \t] chain position instance
    dict lappend planned $chain $instance
}
close $stitched

set rows {}
set ordered {}
set summary {}
foreach chain [lsort -integer [dict keys $planned]] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set flops 0
    set lockups 0
    set segments {}
    while 1 {
        set links [next_link $net]
        if {[llength $links] != 1} {
            error "scan chain $chain: [llength $links] scan inputs after position [llength $order]"
        }
        lassign [lindex $links 0] kind link
        if {$kind eq "port"} {
            if {$link ne "scan_out\[$chain\]"} {
                error "scan chain $chain ends at $link"
            }
            break
        }
        set name [string map {\\ ""} [$link getName]]
        set is_flop [is_scan_flop $link]
        set clock [clock_root [$link findITerm CLK]]
        set box [$link getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set position [llength $order]
        lappend rows [format "%d\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $chain $position $name \
            [expr {$is_flop ? "flop" : "lockup"}] $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$is_flop} {
            incr flops
            lappend ordered $chain "[$link getName] ( IN SI ) ( OUT QN )"
            if {![llength $segments] || [lindex $segments end 0] ne $clock} {
                lappend segments [list $clock $position $position]
            } else {
                lset segments end 2 $position
            }
        } else {
            incr lockups
            lappend ordered $chain "[$link getName] ( IN D ) ( OUT Q )"
        }
        lappend order $name
        set net [[$link findITerm [expr {$is_flop ? "QN" : "Q"}]] getNet]
    }
    if {$order ne [dict get $planned $chain]} {
        error "scan chain $chain in the final netlist differs from the stitched order"
    }
    set spans [join [lmap segment $segments { lassign $segment clock first last; format "%s %d-%d" $clock $first $last }] ", "]
    dict set summary $chain [list $flops $lockups [llength $order] $spans]
}

# Test controls and the lines shared by both chain files
set controls {
    "Shift: test_mode = 1, scan_en = 1, core_clk and lite_clk on one 100 MHz shift clock."
    "Capture: test_mode = 1, scan_en = 0, core_clk and lite_clk as the aligned 2:1 pair."
    "Flops are SDFHx1 (scan in SI, scan out QN), so every flop inverts the shifted data."
    "Lockup latches are DLLx1 (in D, out Q), clocked by the launching flop's clock and open while it is low."
}
set chain_lines {}
dict for {chain counts} $summary {
    lassign $counts flops lockups length spans
    lappend chain_lines [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d cells (%d flops, %d lockup latch%s), segments %s" \
        $chain $chain $chain $length $flops $lockups [expr {$lockups == 1 ? "" : "es"}] $spans]
}

# Chain table
set file [open $handoff/${top}_scan_chains.tsv w]
puts $file "# Scan chains of $top as routed, one row a cell in shift order from scan_in to scan_out."
puts $file "# Written by flow/views.tcl from the routed database; positions count lockup latches too."
foreach line [concat $controls $chain_lines] {
    puts $file "# $line"
}
puts $file "chain\tposition\tinstance\tkind\tclock\tx_um\ty_um"
puts $file [join $rows \n]
close $file

# Chain definition in DEF
# Each chain is its own partition, so a tool may reorder it but never trade
# cells between chains. OpenROAD's DEF reader also stops on a chain without one.
set file [open $handoff/${top}_scan.def w]
puts $file "# Scan chains of $top as routed, written by flow/views.tcl from the routed database."
foreach line [concat $controls $chain_lines] {
    puts $file "# $line"
}
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN $top ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;"
puts $file "SCANCHAINS [dict size $summary] ;"
dict for {chain counts} $summary {
    puts $file "- chain$chain"
    puts $file "  + PARTITION chain$chain"
    puts $file "  + START PIN scan_in\[$chain\]"
    puts $file "  + ORDERED"
    foreach {row_chain element} $ordered {
        if {$row_chain == $chain} {
            puts $file "      $element"
        }
    }
    puts $file "  + STOP PIN scan_out\[$chain\] ;"
}
puts $file "END SCANCHAINS"
puts $file "END DESIGN"
close $file
puts "Scan chains: [dict size $summary] chains traced in the final netlist, as stitched"

# Abstract and netlist
write_abstract_lef $handoff/$top.lef
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $handoff/$top.v
