# Floorplan of limpkin_fec

source flow/settings.tcl
source flow/pin_order.tcl
source flow/setup.tcl

read_verilog $::env(RESULTS_DIR)/synth.v
link_design limpkin_fec
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Macros by kind, in index order
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {(\d+)\D*$} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set banks [macros_of fakeram7_64x256]
set frame_buffers [macros_of fakeram7_256x32]
set alt_stores [macros_of fakeram_256x64]
if {[llength $banks] != 5 || [llength $frame_buffers] != 3 || [llength $alt_stores] != 2} {
    error "expected 5 survivor banks, 3 frame buffers and 2 alternative stores"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set buffer_width [microns [[[lindex $frame_buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $frame_buffers 0] getMaster] getHeight]]
set store_width [microns [[[lindex $alt_stores 0] getMaster] getWidth]]

# Outline
# The core is a 2:1 rectangle of the width frozen at RTL freeze, in whole
# sites and pairs of rows. It is widened only where the south macro row would
# leave channels under 8 um.
set site_width 0.054
set row_height 0.270
set core_width [expr {round($freeze_core_width / $site_width) * $site_width}]
set row_macros [expr {5 * $bank_width + 3 * $buffer_width + 3 * $macro_gap}]
set channel [expr {min($channel_width, ($core_width - $row_macros) / 4.0)}]
if {$channel < 8.0} {
    set channel 8.0
    set core_width [snap [expr {$row_macros + 4 * $channel}] $site_width]
}

# The three gaps between macros back to back share the row's spare width,
# in whole sites, and the gap at frame buffer 1 takes the remainder.
set spare [expr {$core_width - 5 * $bank_width - 3 * $buffer_width - 4 * $channel}]
set back_gap [expr {floor($spare / 3.0 / $site_width + 1e-9) * $site_width}]
set core_height [expr {round($core_width / (4.0 * $row_height)) * 2 * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "Outline: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%, channels %.2f um, gaps %.3f um" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $channel $back_gap]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro placement
# Every fakeram has its pins on the west edge (M4), so each facing pair is an
# MY macro and an R0 macro with their pin edges across one shared channel.
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::macro_halo * $::dbu)}]
    set halo_y [expr {round(($::macro_halo - $::grid_reach) * $::dbu)}]
    odb::dbBox_create $inst $halo $halo_y $halo $halo_y
}

# South row from the west: banks 0 and 1, banks 2 and 3, bank 4 facing frame buffer 0
set x $core_left
foreach {west east} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3] \
                         [lindex $banks 4] [lindex $frame_buffers 0]] {
    place_macro_at $west $x $core_bottom MY
    set x [expr {$x + [microns [[$west getMaster] getWidth]] + $channel}]
    place_macro_at $east $x $core_bottom R0
    set x [expr {$x + [microns [[$east getMaster] getWidth]] + $back_gap}]
}

# Frame buffers 1 and 2 face each other at the east end of the row
set x [expr {$core_right - $buffer_width}]
place_macro_at [lindex $frame_buffers 2] $x $core_bottom R0
set x [expr {$x - $channel - $buffer_width}]
place_macro_at [lindex $frame_buffers 1] $x $core_bottom MY

# Alternative stores face each other above them, flush with the east edge
set y [snap [expr {$core_bottom + $buffer_height + $row_gap}] 0.048]
set x [expr {$core_right - $store_width}]
place_macro_at [lindex $alt_stores 1] $x $y R0
set x [expr {$x - $channel - $store_width}]
place_macro_at [lindex $alt_stores 0] $x $y MY

# Rows, end caps and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Pins
# Slots on the north edge at a few M5 tracks apart. Scan pins take the slots
# over the middle of their stripes first, and every other pin takes the
# nearest free slot to its even share of its zone.
set slot_count [expr {int(($die_width - 1.0) / $pin_pitch)}]
set slot_origin 0.540
set used [lrepeat $slot_count 0]

proc slot_x {slot} {
    return [expr {$::slot_origin + $slot * $::pin_pitch}]
}

proc take_slot {x} {
    set wanted [expr {int(round(($x - $::slot_origin) / $::pin_pitch))}]
    for {set step 0} {$step < $::slot_count} {incr step} {
        foreach slot [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            if {$slot >= 0 && $slot < $::slot_count && ![lindex $::used $slot]} {
                lset ::used $slot 1
                return [slot_x $slot]
            }
        }
    }
    error "no free pin slot near $x"
}

proc place_north {name x} {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $::die_height] -force_to_die_boundary
}

set stripe [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set middle [expr {$core_left + ($chain + 0.5) * $stripe}]
    place_north "scan_in\[$chain\]" [take_slot [expr {$middle - $pin_pitch}]]
    place_north "scan_out\[$chain\]" [take_slot [expr {$middle + $pin_pitch}]]
}

proc spread {names left right} {
    set count [llength $names]
    set index 0
    foreach name $names {
        place_north $name [take_slot [expr {$left + ($index + 0.5) * ($right - $left) / $count}]]
        incr index
    }
}

set middle [expr {$die_width / 2.0}]
spread $west_pins [expr {$core_left + 2.0}] [expr {$middle - 2.0}]
spread $middle_pins [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread $east_pins [expr {$middle + 2.0}] [expr {$core_right - 2.0}]

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the pin order"
    }
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
