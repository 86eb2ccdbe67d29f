# SRAM timing at the plan's budget for repair
# The kit's SRAM views are typical only, and sign-off derates them by 10%.
# Repair times them at the budget of the specification instead: clock-to-
# output, setup and hold at 1.5 times typical, with the early clock-to-output
# left at typical, the harder case for hold. At sign-off's derate the SRAM
# write inputs met hold by 1 to 4 ps at this budget in run 13, and one missed.
foreach master {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    set cells [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.5 $cells
    set_timing_derate -cell_delay -early 1.0 $cells
    set_timing_derate -cell_check -late 1.5 $cells
    set_timing_derate -cell_check -early 1.5 $cells
}
