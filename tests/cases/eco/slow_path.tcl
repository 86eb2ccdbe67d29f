# ECO bad case: the worst setup path at SS in RVT cells that the repair may not touch

set path [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack] 0]
set slowed {}
foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [get_full_name $cell] in $slowed} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[regsub {_ASAP7_75t_(SL|L)$} $master _ASAP7_75t_R rvt_master]} {
        replace_cell $cell $rvt_master
    }
    set_dont_touch $cell
    lappend slowed [get_full_name $cell]
}
puts "Bad edit: [llength $slowed] cells of the worst setup path at SS made RVT and dont_touch"
