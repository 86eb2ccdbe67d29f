# ECO bad case: a VSS strip on M1 over the output pin of a cell that the ECO reroutes

set path [lindex [find_timing_paths -path_delay min -scenes FF -sort_by_slack] 0]
set driver ""
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    }
}

# Another threshold flavor, so that its nets are rerouted
set block [ord::get_db_block]
set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavor
set new_master $stem[dict get {R L L R SL L} $flavor]
replace_cell [$inst getName] $new_master

# The strip covers the whole output pin
set iterm [$inst findITerm [get_property $driver lib_pin_name]]
set box [$iterm getBBox]
set strip [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strip [[[ord::get_db] getTech] findLayer M1] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
puts "Bad edit: [$inst getName] made $new_master, with VSS on M1 over its pin [$iterm getName]"
