# Spare cell groups and the IDCODE tie cells, placed after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Rows with room for a span
# Fixed cells (tap cells, cells placed here before) are kept clear of. A
# span is looked for from the wanted x to the east, then to the west.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set cell [$inst getBBox]
        lappend fixed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
}

proc fixed_spans {row} {
    set box [$row getBBox]
    set spans {}
    foreach cell $::fixed_boxes {
        lassign $cell x_min y_min x_max y_max
        if {$y_min < [$box yMax] && $y_max > [$box yMin] && $x_max > [$box xMin] && $x_min < [$box xMax]} {
            lappend spans [list $x_min $x_max]
        }
    }
    return $spans
}

proc free_x {row x width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set spans [fixed_spans $row]
    set start [expr {$origin + (($x - $origin) / $site) * $site}]
    foreach step {1 -1} {
        for {set candidate $start} {$candidate >= $origin && $candidate + $width <= [$box xMax]} \
                {incr candidate [expr {$step * $site}]} {
            set clear 1
            foreach span $spans {
                if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return {}
}

proc row_at {x y width} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return {}
}

# The free span nearest to a point, in rows within reach of it in y, and
# within reach in x
proc nearest_place {x y width reach} {
    set best {}
    set best_distance {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > $reach || [$box xMax] - [$box xMin] < $width} {
            continue
        }
        set wanted [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
        if {abs($wanted - $x) > $reach} {
            continue
        }
        set found [free_x $row $wanted $width]
        if {$found eq {}} {
            continue
        }
        set distance [expr {abs($found - $x) + abs($row_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best [list $row $found]
            set best_distance $distance
        }
    }
    return $best
}

proc place_fixed {inst row x} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set cell [$inst getBBox]
    lappend ::fixed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $found
}

# IDCODE tie cells
# The pairs of each version and manufacturer bit sit side by side, five
# pairs a row, beside the TAP's flops. The bit's net then moves from one cell
# of its pair to the other in metal alone.
set tap_x 0
set tap_y 0
set tap_flops 0
foreach inst [$block getInsts] {
    if {[string match u_tap.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        incr tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr tap_flops
    }
}
if {$tap_flops == 0} {
    error "no TAP flops found"
}
set tap_x [expr {$tap_x / $tap_flops}]
set tap_y [expr {$tap_y / $tap_flops}]

set id_pairs {}
foreach field {version manufacturer} {
    for {set index 0} {$index < 16} {incr index} {
        set high [$block findInst "u_tap.g_$field\[$index\].u_bit.u_high"]
        set low [$block findInst "u_tap.g_$field\[$index\].u_bit.u_low"]
        if {$high eq "NULL" && $low eq "NULL"} {
            continue
        }
        if {$high eq "NULL" || $low eq "NULL"} {
            error "IDCODE $field bit $index has only one of its tie cells"
        }
        lappend id_pairs [list $high $low]
    }
}
if {[llength $id_pairs] != 15} {
    error "expected 15 IDCODE tie cell pairs, found [llength $id_pairs]"
}

set pairs_per_row 5
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pair_width [expr {[[[lindex $id_pairs 0 0] getMaster] getWidth] + [[[lindex $id_pairs 0 1] getMaster] getWidth]}]
set id_width [expr {$pairs_per_row * $pair_width}]
for {set row_index 0} {$row_index * $pairs_per_row < 15} {incr row_index} {
    set y [expr {$tap_y + $row_index * $row_height}]
    set row [row_at [expr {$tap_x - $id_width / 2}] $y $id_width]
    if {$row eq {}} {
        error "no row for the IDCODE tie cells at [expr {double($tap_x) / $dbu}] [expr {double($y) / $dbu}] um"
    }
    set x [free_x $row [expr {$tap_x - $id_width / 2}] $id_width]
    if {$x eq {}} {
        error "no room for the IDCODE tie cells in [$row getName]"
    }
    foreach pair [lrange $id_pairs [expr {$row_index * $pairs_per_row}] [expr {($row_index + 1) * $pairs_per_row - 1}]] {
        foreach inst $pair {
            place_fixed $inst $row $x
            $inst setDoNotTouch 1
            incr x [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
}
puts [format "IDCODE tie cells: 15 pairs at %.2f %.2f um" [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]

# Spare groups
# A group every spare_pitch in both directions, each in one row, RVT and of
# small drive. Inputs go to the group's tie cells (set and reset of the
# second flop high, everything else low), outputs stay open, and the flops'
# clock pins are on the low tie, so the clock tree never sees them.
set group_cells {
    inv_a INVx1 inv_b INVx1 buf BUFx2 buf_x4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2
    ao21 AO21x1 oa21 OA21x2 ao22 AO22x1 ao32 AO32x1 xor2 XOR2x2
    dff DFFHQNx1 dff_reset DFFASRHQNx1 tie_low TIELOx1 tie_high TIEHIx1
}
set high_pins {SETN RESETN}
set group_width 0
dict for {kind cell} $group_cells {
    incr group_width [[master ${cell}_ASAP7_75t_R] getWidth]
}

set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set groups 0
set spare_cells 0
set skipped {}
for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
    for {set line 0} {[$core yMin] + $pitch / 2 + $line * $pitch < [$core yMax]} {incr line} {
        set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch - $group_width / 2}]
        set y [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]
        set place [nearest_place $x $y $group_width [expr {$pitch / 2}]]
        if {$place eq {}} {
            lappend skipped [format "%d,%d" $column $line]
            continue
        }
        lassign $place row x
        set prefix [format "spare_%02d_%02d" $column $line]
        set low_net [odb::dbNet_create $block ${prefix}_low]
        set high_net [odb::dbNet_create $block ${prefix}_high]
        dict for {kind cell} $group_cells {
            set inst [odb::dbInst_create $block [master ${cell}_ASAP7_75t_R] ${prefix}_$kind]
            place_fixed $inst $row $x
            incr x [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal]} {
                    if {$pin in $high_pins} {
                        $iterm connect $high_net
                    } else {
                        $iterm connect $low_net
                    }
                } elseif {$kind eq "tie_low" && [$iterm isOutputSignal]} {
                    $iterm connect $low_net
                } elseif {$kind eq "tie_high" && [$iterm isOutputSignal]} {
                    $iterm connect $high_net
                }
            }
            $inst setDoNotTouch 1
            incr spare_cells
        }
        $low_net setDoNotTouch 1
        $high_net setDoNotTouch 1
        incr groups
    }
}
global_connect

set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
        incr logic_cells
    }
}
set spare_logic [expr {$spare_cells - 2 * $groups}]
puts [format "Spare cells: %d groups of %d on a %.1f um grid, %d cells, %d of them logic (%.2f%% of %d logic cells); no room at %s" \
    $groups [dict size $group_cells] $spare_pitch $spare_cells $spare_logic \
    [expr {100.0 * $spare_logic / $logic_cells}] $logic_cells [expr {[llength $skipped] ? [join $skipped] : "none"}]]
