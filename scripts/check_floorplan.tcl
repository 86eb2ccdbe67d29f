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
# Each chain is traced from its scan_in port through buffers and inverters to
# the next SI or lockup latch, until it reaches its scan_out port. Timing
# repair can hang an SI on a functional inverter and a repair inverter after
# it, so a path may hold inverters, but only in pairs.
proc scan_targets {net} {
    set targets {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        # A functional output behind the same inverter is no scan target
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend targets [list flop $inst $inverted]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend targets [list lockup $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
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
        lassign [lindex $targets 0] kind item inverted
        if {$inverted} {
            set chains_whole 0
            puts "  chain $chain: an odd number of inverters before [expr {$kind eq "port" ? $item : [$item getName]}]"
            break
        }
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

# Spare cells
# Groups named spare_COLUMN_LINE_KIND, each whole and fixed, with every input
# on one of the group's own tie nets and every other output open.
set spare_kinds {inv_a inv_b buf buf_x4 nand2 nor2 and2 ao21 oa21 ao22 ao32 xor2 dff dff_reset tie_low tie_high}
set groups [dict create]
set logic_cells 0
set logic_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^(spare_\d+_\d+)_(.+)$} [$inst getName] -> prefix kind]} {
        dict lappend groups $prefix [list $kind $inst]
        set spare_area [expr {$spare_area + $area}]
    } else {
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
    }
}
set groups_whole 1
set spare_logic 0
dict for {prefix members} $groups {
    set kinds [lsort [lmap member $members { lindex $member 0 }]]
    if {$kinds ne [lsort $spare_kinds]} {
        set groups_whole 0
        puts "  $prefix holds [join $kinds]"
        continue
    }
    set rows {}
    foreach member $members {
        lassign $member kind inst
        if {![string match tie_* $kind]} {
            incr spare_logic
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            set groups_whole 0
            puts "  [$inst getName] is not fixed"
        }
        lappend rows [[$inst getBBox] yMin]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {[$iterm isInputSignal] && $net_name ni [list ${prefix}_low ${prefix}_high]} {
                set groups_whole 0
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is on '$net_name', not a tie net of its group"
            }
            if {[$iterm isOutputSignal] && ![string match tie_* $kind] && $net ne "NULL"} {
                set groups_whole 0
                puts "  [$inst getName]/[[$iterm getMTerm] getName] drives $net_name"
            }
        }
    }
    if {[llength [lsort -unique $rows]] != 1} {
        set groups_whole 0
        puts "  $prefix spans [llength [lsort -unique $rows]] rows"
    }
}
set spare_share [expr {$logic_cells ? 100.0 * $spare_logic / $logic_cells : 0}]
result [expr {[dict size $groups] > 0 && $groups_whole}] \
    "[dict size $groups] spare groups, each whole, fixed in one row, inputs tied within the group and outputs open"
result [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
    [format "spare logic cells %d are %.2f%% of %d logic cells, 1%% to 2%%" $spare_logic $spare_share $logic_cells]
set spare_core [expr {$core_width * $core_height}]
puts [format "utilization: cells and macros %.1f%% of the core with spares, %.1f%% without (spares %.0f um2)" \
    [expr {100 * $utilization}] [expr {100 * ($cell_area - $spare_area) / $spare_core}] $spare_area]

# Every cell has a group within reach: the Manhattan distance from its
# centre to the nearest group's centre.
set centres {}
dict for {prefix members} $groups {
    set xs {}
    set ys {}
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        lappend xs [x_center $box]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
        [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]]
}
set farthest 0.0
set farthest_name ""
if {[llength $centres]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [x_center $box]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest {}
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
}
set farthest [um $farthest]
result [expr {[llength $centres] && $farthest <= $spare_reach}] \
    [format "every cell has a spare group within %.0f um, Manhattan (farthest %.1f um, %s)" $spare_reach $farthest $farthest_name]

# IDCODE tie cells
# Each version and manufacturer bit has a TIEHI and a TIELO cell abutted in
# one row, fixed near the TAP, and exactly one of them drives the bit.
set tap_x 0.0
set tap_y 0.0
set tap_flops 0
foreach inst [$block getInsts] {
    if {[string match u_tap.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set tap_x [expr {$tap_x + [x_center $box]}]
        set tap_y [expr {$tap_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr tap_flops
    }
}
set pairs_right 0
set pairs_found 0
foreach field {version manufacturer} width {4 11} {
    for {set index 0} {$index < $width} {incr index} {
        # A DEF keeps the brackets of a name escaped
        set high [$block findInst "u_tap.g_$field\\\[$index\\\].u_bit.u_high"]
        set low [$block findInst "u_tap.g_$field\\\[$index\\\].u_bit.u_low"]
        if {$high eq "NULL" || $low eq "NULL"} {
            puts "  IDCODE $field bit $index lacks a tie cell"
            continue
        }
        incr pairs_found
        set high_box [$high getBBox]
        set low_box [$low getBBox]
        set abutted [expr {[$high_box yMin] == [$low_box yMin] &&
                           ([$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin])}]
        set fixed [expr {[$high getPlacementStatus] in {FIRM LOCKED} && [$low getPlacementStatus] in {FIRM LOCKED}}]
        set drivers 0
        foreach inst [list $high $low] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    incr drivers
                }
            }
        }
        set near [expr {$tap_flops && abs([um [x_center $high_box]] - [um [expr {$tap_x / $tap_flops}]]) +
                        abs([um [$high_box yMin]] - [um [expr {$tap_y / $tap_flops}]]) <= $id_reach}]
        if {$abutted && $fixed && $drivers == 1 && $near} {
            incr pairs_right
        } else {
            puts "  IDCODE $field bit $index: abutted $abutted, fixed $fixed, drivers $drivers, near the TAP $near"
        }
    }
}
result [expr {$pairs_found == 15 && $pairs_right == 15}] \
    [format "each of the 15 IDCODE pairs is abutted, fixed within %.0f um of the TAP, one cell driving the bit (%d of %d)" \
        $id_reach $pairs_right $pairs_found]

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
