# Floorplan and scan targets, held against a placed DEF

source flow/settings.tcl
source flow/pin_order.tcl
source flow/netlist.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc x_center {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
result [expr {abs($core_width / $core_height - 2.0) < 0.05}] \
    [format "core is %.2f x %.2f um, 2:1 with the long side north" $core_width $core_height]
result [expr {$utilization >= $target_utilization - 0.05 && $utilization <= 0.70}] \
    [format "utilization %.1f%% of the core, cells and macros, within %.0f%% to 70%%" \
        [expr {100 * $utilization}] [expr {100 * ($target_utilization - 0.05)}]]

# Utilization at RTL freeze
# The synthesized cells and the macros, by their LEF outlines, over the core.
# Instance lines name a master and an instance; every other line of the
# netlist is a declaration, a connection or a closing bracket.
set db [ord::get_db]
set netlist [open $::env(SYNTH_NETLIST)]
set synth_area 0.0
set synth_cells 0
set unknown {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\($} $line -> master_name inst_name]} {
        continue
    }
    if {$master_name eq "module"} {
        continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
    }
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr synth_cells
}
close $netlist
result [expr {[llength $unknown] == 0}] "every master of the synthesized netlist has a LEF ([llength $unknown] have none)"
result [expr {abs($core_width - $freeze_core_width) < 0.001}] \
    [format "core width %.3f um is the width frozen at RTL freeze, %.3f um" $core_width $freeze_core_width]
# Test logic added after the freeze may fill the frozen core by up to two
# points more than the freeze's 54%.
set synth_utilization [expr {$synth_area / ($core_width * $core_height)}]
result [expr {$synth_utilization >= $target_utilization - 0.0005 && $synth_utilization <= $target_utilization + 0.02}] \
    [format "utilization at RTL freeze: the synthesized netlist fills %.2f%% (%d cells and macros, %.0f um2), %.0f%% to %.0f%%" \
        [expr {100 * $synth_utilization}] $synth_cells $synth_area [expr {100 * $target_utilization}] \
        [expr {100 * $target_utilization + 2}]]

# Macros
proc macro_named {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            regexp {(\d+)\D*$} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set banks [macro_named fakeram7_64x256]
set frame_buffers [macro_named fakeram7_256x32]
set alt_stores [macro_named fakeram_256x64]
result [expr {[llength $banks] == 5 && [llength $frame_buffers] == 3 && [llength $alt_stores] == 2}] \
    "ten macros: five survivor banks, three frame buffers, two alternative stores"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getOrient] in {R0 MY}}] "$name is R0 or MY ([$inst getOrient])"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
}
set flush_south 1
set previous_east [$core xMin]
foreach inst [concat $banks $frame_buffers] {
    set box [$inst getBBox]
    set flush_south [expr {$flush_south && [$box yMin] == [$core yMin] && [$box xMin] >= $previous_east}]
    set previous_east [$box xMax]
}
result $flush_south "survivor banks and frame buffers stand in order in the south row, flush with the south edge"
result [expr {[[[lindex $banks 0] getBBox] xMin] == [$core xMin]}] "survivor bank 0 is flush with the west edge"
result [expr {[[[lindex $frame_buffers 2] getBBox] xMax] == [$core xMax]}] "frame buffer 2 is flush with the east edge"
set above [expr {[[[lindex $alt_stores 1] getBBox] xMax] == [$core xMax]}]
foreach inst $alt_stores {
    set above [expr {$above && [[$inst getBBox] yMin] > [[[lindex $frame_buffers 2] getBBox] yMax]}]
}
result $above "alternative stores stand above the frame buffers, flush with the east edge"
foreach {west_macro east_macro} [list {*}[lrange $banks 0 3] [lindex $banks 4] [lindex $frame_buffers 0] \
                                     {*}[lrange $frame_buffers 1 2] {*}$alt_stores] {
    set facing [expr {[$west_macro getOrient] eq "MY" && [$east_macro getOrient] eq "R0"
                      && [[$west_macro getBBox] xMax] < [[$east_macro getBBox] xMin]}]
    result $facing "[$west_macro getName] (MY) faces [$east_macro getName] (R0) across a channel"
}

# Supplies and legality
foreach net {VDD VSS} {
    result [expr {![catch {check_power_grid -net $net}]}] "every $net pin reaches the grid"
}
result [expr {![catch {check_placement}]}] "every cell and macro is legally placed"

# Halos and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    set has_halo [expr {[$inst getHalo] ne "NULL"}]
    set rows_clear 1
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
            set rows_clear 0
        }
    }
    set cells_clear 1
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set area [$other getBBox]
        if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
            set cells_clear 0
        }
    }
    result [expr {$has_halo && $rows_clear && $cells_clear}] \
        "[$inst getName] keeps a $macro_halo um halo free of rows and cells"
}

# Pins
set die_top [$die yMax]
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return ""
    }
    return [[lindex $bpins 0] getBBox]
}
set north 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box [$bterm getName]]
    if {$box eq "" || [$box yMax] != $die_top} {
        set north 0
        puts "  [$bterm getName] is not on the north edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne $pin_layer} {
                set north 0
                puts "  [$bterm getName] is not on $pin_layer"
            }
        }
    }
}
result $north "every port is on the north edge, on $pin_layer"
set previous ""
set ordered 1
foreach name [concat $west_pins $middle_pins $east_pins] {
    set box [pin_box $name]
    if {$box eq ""} {
        set ordered 0
        puts "  $name has no pin"
        continue
    }
    if {$previous ne "" && [$box xMin] <= $previous_x} {
        set ordered 0
        puts "  $name lies west of $previous"
    }
    set previous $name
    set previous_x [$box xMin]
}
result $ordered "ports follow the written order from west to east"
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centred 1
foreach name $middle_pins {
    set box [pin_box $name]
    if {$box eq "" || abs([x_center $box] - $middle) > 0.05 * [$die dx]} {
        set centred 0
    }
}
result $centred "core_clk and core_rst_n are near the middle of the north edge"

# Scan chains
# Each chain is traced from its scan_in port through buffers to the next SI or
# lockup latch, until it reaches its scan_out port.
proc scan_targets {net} {
    set targets {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend targets [list port [$bterm getName]]
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend targets [list lockup $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $targets
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set chains_whole 1
set lockups_right 1
set ends_right 1
set pins_over 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set previous_clock ""
    set pending_lockup ""
    set last ""
    set xs {}
    while 1 {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set chains_whole 0
            puts "  chain $chain: [llength $targets] scan loads after $length flops"
            break
        }
        lassign [lindex $targets 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                set chains_whole 0
                puts "  chain $chain ends at $item"
            }
            break
        }
        if {$kind eq "lockup"} {
            set pending_lockup $item
            set net [[$item findITerm Q] getNet]
            continue
        }
        set clock [clock_root [$item findITerm CLK]]
        if {$previous_clock ne ""} {
            if {($clock ne $previous_clock) != ($pending_lockup ne "")} {
                set lockups_right 0
                puts "  chain $chain: $previous_clock to $clock at [$item getName] with lockup '$pending_lockup'"
            }
            if {$pending_lockup ne "" && [clock_root [$pending_lockup findITerm CLK]] ne $previous_clock} {
                set lockups_right 0
                puts "  chain $chain: lockup $pending_lockup is not on the launching clock"
            }
        }
        set pending_lockup ""
        set previous_clock $clock
        set last $item
        lappend xs [um [x_center [$item getBBox]]]
        incr length
        if {$length > $scan_flops} {
            set chains_whole 0
            break
        }
        set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
        set ends_right 0
        puts "  chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {[llength $xs]} {
        set west [tcl::mathfunc::min {*}$xs]
        set east [tcl::mathfunc::max {*}$xs]
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set x [um [x_center [pin_box $name]]]
            if {$x < $west - 1.0 || $x > $east + 1.0} {
                set pins_over 0
                puts [format "  %s at %.2f um is outside its stripe %.2f to %.2f um" $name $x $west $east]
            }
        }
    }
}
result $chains_whole "$scan_chains chains run from scan_in to scan_out"
result [expr {$chained == $scan_flops}] "the chains hold all $scan_flops scan flops ($chained chained)"
set parity_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [string match *input_parity* [$inst getName]]} {
        incr parity_flops
    }
}
result [expr {$parity_flops == 10}] "each of the ten SRAM collars has its input parity flop on a chain ($parity_flops found)"
result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chains are balanced within one flop ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths])"
result $lockups_right "a lockup latch stands wherever a chain passes between core_clk and lite_clk"
result $ends_right "no chain ends on a synchronizer's first stage"
result $pins_over "scan_in and scan_out of each chain stand above its stripe"
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [clock_root [$inst findITerm CLK]] in {core_clk lite_clk}} {
        incr unscanned
    }
}
result [expr {$unscanned == 0}] "every core_clk and lite_clk flop is a scan flop ($unscanned are not)"

# Routing layers
proc top_layer {range} {
    return [lindex [split $range -] end]
}
set layers_ok [expr {[top_layer $signal_layers] in {M2 M3 M4 M5 M6 M7}
                     && [top_layer $clock_layers] in {M2 M3 M4 M5 M6 M7}
                     && $pin_layer in {M2 M3 M4 M5 M6 M7}}]
result $layers_ok "signal, clock and pin layers stay at M7 or below ($signal_layers, $clock_layers, $pin_layer)"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
