# ECO on the routed layout: repair on extracted parasitics, reroute what changed

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $::env(RESULTS_DIR)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/sram_budget.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extraction and worst slacks
# Both corners read the same SPEF, since the kit has one set of RC rules.
proc extract_and_time {stage} {
    set spef $::env(RESULTS_DIR)/8_eco.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    report_corners $stage
    set slacks {}
    foreach corner {SS FF} {
        foreach {check side} {setup -max hold -min} {
            set slack [sta::worst_slack $side -scene $corner]
            if {![string is double -strict $slack]} {
                error "no $check slack at $corner: '$slack'"
            }
            dict set slacks $corner $check $slack
        }
    }
    return $slacks
}

proc below_margin {side margin} {
    foreach corner {SS FF} {
        if {[sta::worst_slack $side -scene $corner] < $margin} {
            return 1
        }
    }
    return 0
}

# Snapshots of cells and connections
proc cell_states {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc new_cells {before after} {
    set names {}
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            lappend names $name
        }
    }
    return $names
}

proc changed_cells {before after} {
    set names {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] ne $state} {
            lappend names $name
        }
    }
    return $names
}

proc resized_cells {before after} {
    set names {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            lappend names $name
        }
    }
    return $names
}

# Slack on the routed layout
set before [extract_and_time "ECO before:"]

# Hand edits
# ECO_EDIT_TCL may name a script of edits on the routed layout, which are
# sourced ahead of the repair and rerouted with it.
set edit_script ""
if {[info exists ::env(ECO_EDIT_TCL)]} {
    set edit_script $::env(ECO_EDIT_TCL)
}

set counts [dict create setup_buffers 0 hold_buffers 0 resized_cells 0 moved_cells 0 rerouted_nets 0]
set after $before
if {![below_margin -max $eco_setup_margin] && ![below_margin -min $eco_hold_margin] && $edit_script eq ""} {
    puts "ECO: every corner meets setup by $eco_setup_margin ps and hold by $eco_hold_margin ps, nothing to repair"
    write_db $::env(RESULTS_DIR)/8_eco.odb
    write_def $::env(RESULTS_DIR)/8_eco.def
} else {
    # Repair
    # Fillers come out so that new and resized cells find room, and every
    # change is collected in one incremental global route.
    remove_fillers
    set routed_cells [cell_states $block]
    set routed_nets [net_pins $block]
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    if {$edit_script ne ""} {
        puts "ECO: hand edits from $edit_script"
        source $edit_script
    }
    set edited_cells [cell_states $block]
    if {[below_margin -max $eco_setup_margin]} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    }
    set setup_cells [cell_states $block]
    # HOLD_REPAIR_ARGS may add the router's own options, to pad only the
    # ends that miss the margin rather than a band of ends above it.
    if {[below_margin -min $eco_hold_margin]} {
        set hold_args {}
        if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
            set hold_args $::env(HOLD_REPAIR_ARGS)
        }
        repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args
    }
    set repaired_cells [cell_states $block]
    dict set counts setup_buffers [llength [new_cells $edited_cells $setup_cells]]
    dict set counts hold_buffers [llength [new_cells $setup_cells $repaired_cells]]
    dict set counts resized_cells [llength [resized_cells $routed_cells $repaired_cells]]

    # Legalization of the changed cells
    # Every cell that the repair left as it was is locked, so that the
    # legalizer moves only new, resized and moved cells. The locks are taken
    # off again after.
    set locked {}
    dict for {name state} $routed_cells {
        if {[dict exists $repaired_cells $name] && [dict get $repaired_cells $name] eq $state} {
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set placed_cells [cell_states $block]
    set changed [concat [new_cells $routed_cells $placed_cells] [changed_cells $routed_cells $placed_cells]]
    dict set counts moved_cells [expr {[llength [changed_cells $routed_cells $placed_cells]] - [dict get $counts resized_cells]}]

    # Nets to reroute
    # A net is rerouted when a cell on it is new, resized or moved, or when
    # its pins changed (a buffer taken out or pins swapped).
    set touched {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins $block] {
        if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    dict set counts rerouted_nets [dict size $touched]
    puts "ECO: [dict get $counts rerouted_nets] nets to reroute, [llength $changed] cells new, resized or moved"

    # Incremental global route
    if {[catch {global_route -end_incremental -guide_file $::env(RESULTS_DIR)/eco.guide \
                    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt} message]} {
        error "global route left overflow after the ECO, see $::env(REPORTS_DIR)/eco_congestion.rpt: $message"
    }

    # Fillers
    # As in the route stage, they go in ahead of detailed routing.
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Detailed route
    set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set file [open $drc_report]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    puts "ECO detailed route: $violations violations"
    if {$violations} {
        # A bad edit can leave shapes that the database writer refuses, and
        # the violations are the message that counts.
        catch {write_db $::env(RESULTS_DIR)/8_eco_failed.odb}
        error "detailed routing after the ECO left $violations violations, see $drc_report"
    }

    # The database is written ahead of the extraction, as in the final stage
    write_db $::env(RESULTS_DIR)/8_eco.odb
    write_def $::env(RESULTS_DIR)/8_eco.def
    set after [extract_and_time "ECO after:"]
}

# Summary
set summary "ECO summary:"
dict for {key value} $counts {
    append summary " $key $value"
}
foreach corner {SS FF} {
    foreach check {setup hold} {
        append summary [format " %s_%s_before_ps %.1f %s_%s_after_ps %.1f" $corner $check \
            [dict get $before $corner $check] $corner $check [dict get $after $corner $check]]
    }
}
puts $summary

# Slack check
# A slack may fall where it stays above the ECO's margin, since the repair
# spends that slack on purpose. Below the margin it must not fall at all.
set worse {}
foreach corner {SS FF} {
    foreach check {setup hold} {
        set margin [expr {$check eq "setup" ? $eco_setup_margin : $eco_hold_margin}]
        set was [dict get $before $corner $check]
        set is [dict get $after $corner $check]
        if {$is < $was && $is < $margin} {
            lappend worse [format "%s at %s from %.1f to %.1f ps" $check $corner $was $is]
        }
    }
}
if {[llength $worse]} {
    file rename -force $::env(RESULTS_DIR)/8_eco.odb $::env(RESULTS_DIR)/8_eco_failed.odb
    file delete $::env(RESULTS_DIR)/8_eco.def
    error "slack after the ECO is worse than before: [join $worse {, }]"
}
