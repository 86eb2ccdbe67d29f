# Picture of a metal revision on the routed layout
#
# Every spare group is highlighted in one color, the cells that the change
# list names in a second and the nets it joins in a third. Only those nets
# keep their wires, which would otherwise cover the highlights.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Power mesh off, so that the signal wires show
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}

# Cells and nets of the change list
set cells {}
set nets {}
set file [open $::env(METAL_ECO_LIST)]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[regexp {^\s*(#|$)} $line] || [lindex $fields 0] eq "instance"} {
        continue
    }
    lassign $fields name pin old_net new_net
    dict set cells $name 1
    foreach net [list $old_net $new_net] {
        if {$net ne "-" && ![string match spare_*_low $net] && ![string match spare_*_high $net]} {
            dict set nets $net 1
        }
    }
}
close $file

# The selection takes a regular expression, so each special character of a
# name stands as any character
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
proc pattern {name} {
    return "^[regsub -all {[^A-Za-z0-9_]} $name .]\$"
}
select -type Inst -name {^spare_.*} -highlight 0
foreach name [dict keys $cells] {
    select -type Inst -name [pattern $name] -highlight 1
}
foreach name [dict keys $nets] {
    select -type Net -name [pattern $name] -highlight 2
}
puts "ECO picture: [dict size $cells] cells and [dict size $nets] nets of the change list"
save_image -resolution 0.2 -display_option {Instances/Physical/Fill\ cell false} $::env(LAYOUT_IMAGE)
if {[info exists ::env(LAYOUT_DETAIL)]} {
    save_image -area {195 70 240 120} -resolution 0.05 -display_option {Instances/Physical/Fill\ cell false} $::env(LAYOUT_DETAIL)
}
