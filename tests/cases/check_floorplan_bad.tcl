# A placed layout with six floorplan and scan faults, which check_floorplan must refuse:
# survivor bank 1 turned R180, tdo on the south edge, m_axis_tdata[0] and [1]
# swapped, the first lockup latch taken out of its chain, one flop moved
# half a row off its rails, one collar's parity flop renamed as if it
# were gone, a spare gate's input moved off its group's tie net and one
# IDCODE bit's tie cells pulled apart.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_detail_place.def
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *survivor_bank1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

set tdo [lindex [[$block findBTerm tdo] getBPins] 0]
set box [lindex [$tdo getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBPin_destroy $tdo
set tdo [odb::dbBPin_create [$block findBTerm tdo]]
odb::dbBox_create $tdo $layer $x 0 [expr {$x + $width}] $height
$tdo setPlacementStatus PLACED

set first [lindex [[$block findBTerm {m_axis_tdata[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {m_axis_tdata[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_x [$first_box xMin]
set second_x [$second_box xMin]
set first_rect [list [$first_box getTechLayer] [$first_box yMin] [expr {[$first_box xMax] - $first_x}] [$first_box yMax]]
set second_rect [list [$second_box getTechLayer] [$second_box yMin] [expr {[$second_box xMax] - $second_x}] [$second_box yMax]]
foreach {bterm_name rect x} [list {m_axis_tdata[0]} $first_rect $second_x {m_axis_tdata[1]} $second_rect $first_x] {
    set bterm [$block findBTerm $bterm_name]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    lassign $rect layer bottom width top
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $bottom [expr {$x + $width}] $top
    $bpin setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm D] getNet]
        set output [[$inst findITerm Q] getNet]
        foreach iterm [$output getITerms] {
            if {$iterm ne [$inst findITerm Q]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight] / 2}]
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match *input_parity* [$inst getName]]} {
        $inst rename u_parity_renamed
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_*_nand2 [$inst getName]]} {
        set input [$inst findITerm A]
        set other [odb::dbNet_create $block bad_spare_input]
        $input disconnect
        $input connect $other
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match {u_tap.g_version*0*.u_bit.u_high} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 2160}] $y
        $inst setPlacementStatus FIRM
        break
    }
}

write_def $::env(RESULTS_DIR)/bad/bad.def
