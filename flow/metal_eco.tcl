# Metal-only ECO on a routed base layout, from a change list of cell pins

source flow/settings.tcl
source flow/setup.tcl
read_db $::env(METAL_ECO_START)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc cell_states {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    return [$net getName]
}

# Change list
# One line a cell pin: instance, pin, the net it is on, the net it moves to
# and the reason. A pin that is open is written as "-".
set rows {}
set file [open $::env(METAL_ECO_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || [lindex $fields 0] eq "instance"} {
        if {[lindex $fields 0] eq "instance"} {
            continue
        }
        error "change list line $line_number has [llength $fields] fields, not 5: $line"
    }
    lappend rows [concat $line_number [lrange $fields 0 3]]
}
close $file
if {[llength $rows] == 0} {
    error "the change list $::env(METAL_ECO_LIST) has no changes"
}

# METAL_ECO_ROUTE=0 applies the changes to a placed netlist alone
set route [expr {![info exists ::env(METAL_ECO_ROUTE)] || $::env(METAL_ECO_ROUTE)}]
set cells_before [cell_states $block]
if {$route} {
    global_route -start_incremental
}

# Edits
# Only a spare cell or an IDCODE tie cell may have its output moved. Every
# other cell may only have an input moved, onto a net that a spare drives.
set touched {}
set moved_pins 0
foreach row $rows {
    lassign $row line_number name pin old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change list line $line_number: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change list line $line_number: $name has no pin $pin"
    }
    set is_spare [string match spare_* $name]
    set is_id_tie [regexp {^u_tap\.g_(version|manufacturer)\[[0-9]+\]\.u_bit\.u_(high|low)$} $name]
    if {[$iterm isOutputSignal] && !$is_spare && !$is_id_tie} {
        error "change list line $line_number: $name/$pin is an output of a cell that is neither a spare nor an IDCODE tie cell"
    }
    if {[net_name $iterm] ne $old_name} {
        error "change list line $line_number: $name/$pin is on [net_name $iterm], not on $old_name"
    }
    set new_net [$block findNet $new_name]
    if {$new_net eq "NULL"} {
        set new_net [odb::dbNet_create $block $new_name]
    }
    set old_net [$iterm getNet]
    $inst setDoNotTouch 0
    foreach net [list $old_net $new_net] {
        if {$net ne "NULL"} {
            if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] [$net isDoNotTouch]
            }
            $net setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $new_net
    if {$is_spare || $is_id_tie} {
        $inst setDoNotTouch 1
    }
    incr moved_pins
}

# Every new net has one driver, and no net lost its last driver
dict for {name held} $touched {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 && [llength [$net getITerms]] > 0} {
        error "net $name has $drivers drivers after the edits"
    }
}

# The cells themselves stay as they were
set cells_after [cell_states $block]
set changed {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed $name
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "the ECO changed [llength $changed] cells: [lrange $changed 0 9]"
}

if {!$route} {
    write_verilog $::env(METAL_ECO_NETLIST)
    puts "Metal ECO summary: pins_moved $moved_pins nets_changed [dict size $touched] cells_changed 0, netlist only"
    exit
}

# Reroute
# Every net that gained or lost a pin loses its wires and is routed again,
# first globally and then in detail.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[catch {global_route -end_incremental -guide_file $::env(RESULTS_DIR)/metal_eco.guide \
                -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt} message]} {
    error "global route left overflow after the ECO, see $::env(REPORTS_DIR)/metal_eco_congestion.rpt: $message"
}
set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set file [open $drc_report]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "Metal ECO detailed route: $violations violations"
if {$violations} {
    error "detailed routing after the ECO left $violations violations, see $drc_report"
}
dict for {name held} $touched {
    if {$held} {
        [$block findNet $name] setDoNotTouch 1
    }
}

# The router must not have moved a cell either
set cells_routed [cell_states $block]
if {$cells_routed ne $cells_after} {
    error "detailed routing moved cells"
}
write_db $::env(RESULTS_DIR)/9_metal_eco.odb
puts "Metal ECO summary: pins_moved $moved_pins nets_rerouted [dict size $touched] cells_changed 0"
