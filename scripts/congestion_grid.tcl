# Global-route congestion of a layout after its clock tree, one line a gcell and layer

source flow/settings.tcl
source flow/corners.tcl
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose

set grid [[ord::get_db_block] getGCellGrid]
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set file [open $::env(CONGESTION_GRID) w]
puts $file "layer,column,row,capacity,usage"
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            puts $file "$name,$column,$row,[$grid getCapacity $layer $column $row],[$grid getUsage $layer $column $row]"
        }
    }
}
close $file
