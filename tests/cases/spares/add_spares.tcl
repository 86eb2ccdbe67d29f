# Bad-input base for the spare cell check: the final database with two groups of spare cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_db $::env(FINAL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_spare {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

# Each group has a tie cell of each kind and three gates, a row apart.
# Overlaps with the layout's own cells do not matter to the check.
foreach group {00_00 00_01} x {30.024 130.032} {
    set y 62.37
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [[add_spare spare_${group}_tielo TIELOx1 $x $y] findITerm L] connect $low
    [[add_spare spare_${group}_tiehi TIEHIx1 [expr {$x + 0.54}] $y] findITerm H] connect $high
    set nand [add_spare spare_${group}_nand2 NAND2x1 $x [expr {$y + 0.27}]]
    [$nand findITerm A] connect $high
    [$nand findITerm B] connect $high
    set nor [add_spare spare_${group}_nor2 NOR2x1 $x [expr {$y + 0.54}]]
    [$nor findITerm A] connect $low
    [$nor findITerm B] connect $low
    [[add_spare spare_${group}_inv INVx1 $x [expr {$y + 0.81}]] findITerm A] connect $low
}

# dont_touch last, since the database refuses connections to such a cell
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_db $::env(RESULTS_DIR)/9_final.odb
puts "Spare cells added: 10 in two groups"
