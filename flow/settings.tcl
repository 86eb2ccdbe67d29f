# Layout settings, by stage

# Floorplan
set target_utilization 0.54
# The outline was fixed at RTL freeze, sized for 54% by the frozen RTL's
# synthesized cells and macros. Test logic added since then fills it further.
set freeze_core_width 251.586
set core_margin 2.16
set macro_halo 2.0
# The grid cuts its M5 straps at a macro's halo, and a strap that ends at the
# rows' keep-out misses the rail of the first row beyond it. The halo's north
# and south sides therefore stop this far short of the keep-out.
set grid_reach 0.1
# Two facing survivor banks put 521 pins at every M4 track of one channel,
# which routes cleanly only at 14 um.
set channel_width 14.0
# Least gap between two macros back to back
set macro_gap 1.0
set row_gap 5.4
set pin_layer M5
set pin_pitch 0.192

# Placement
set place_density 0.68
# The survivor banks' read select is placed in boxes just above the macro
# row, 40 rows tall and three channels wide, centred on each channel between
# two banks.
set bank_master fakeram7_64x256
set read_select_registers {u_trellis.u_survivor.decode_* u_trellis.u_survivor.competitor_*}
set select_band 10.8
set select_width 42.0
set tap_distance 25
# Spare groups stand on a square grid of this pitch, so that no cell is more
# than about 14 um from one
set spare_pitch 20.0
set spare_reach 30.0
# The IDCODE tie cells stand this close to the centre of the TAP's flops
set id_reach 15.0

# Power grid
set strap_pitch 7.5
set bump_pitch 50.0

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew_limit 25

# Timing repair after the tree and on global routes, in ps
# After the tree, hold is repaired to 5 ps. The ECO repairs it on extracted
# wires, so the 15 ps kept here up to run 13 against the gap between the
# estimate and extraction only added buffers (1,620 after the tree, against
# 468 at 5 ps).
set setup_margin 10
set hold_margin 5
# Hold on global routes is repaired only where it fails, and the ECO stage
# repairs it on extracted wires to its own margin.
set route_hold_margin -0.5

# ECO on extracted parasitics, in ps
# Sign-off times the s_axis_tdata inputs from a reference pin of its own
# choice in the clock tree, and has read their hold up to 7.6 ps below the
# ECO's own figure (release 1.2's layout at 10 ps kept 2.5 ps at sign-off).
set eco_setup_margin 2
set eco_hold_margin 16

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# Each gap takes the threshold flavor of the cells beside it, so fillers and
# decaps of every flavor are given, the widest first.
set filler_cells {}
foreach flavor {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavor
    }
}

# Cells kept out of layout
# Flops, latches and clock gates stay RVT or LVT, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL*
                    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
