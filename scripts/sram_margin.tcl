# SRAM paths of one mode at sign-off's derate and at the 1.5x budget

set mode $::env(SRAM_MODE)
set report_dir $::env(SRAM_DIR)/$mode
set budget 1.5

proc refuse {message} {
    puts "FAIL $::mode: $message"
    exit 1
}

foreach file [list $::env(LAYOUT_DEF) $::env(SRAM_SPEF_SLOW) $::env(SRAM_SPEF_FAST)] {
    if {![file readable $file]} {
        refuse "no input $file"
    }
}
file mkdir $report_dir

# Layout and parasitics
source flow/corners.tcl
read_def $::env(LAYOUT_DEF)
read_spef -corner SS $::env(SRAM_SPEF_SLOW)
read_spef -corner FF $::env(SRAM_SPEF_FAST)

# Only nets without a load may lack parasitics. The routed DEF leaves those
# unrouted, so the extraction has nothing for them either. The spare cells'
# outputs have no net at all, and the timer counts each as a driver too.
set block [ord::get_db_block]
set loadless 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] == 1} {
        incr loadless
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            incr loadless
        }
    }
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    refuse "unreadable parasitics annotation: $annotation"
}
if {$unannotated > $loadless} {
    refuse "$unannotated drivers without parasitics, and only $loadless nets without a load"
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    refuse "the constraints did not load: $message"
}

# Macro pins by kind
set kinds $::env(SRAM_KINDS)
set all_clocks {}
set all_inputs {}
dict for {kind master} $kinds {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} {
        refuse "kind $kind: no instance of $master"
    }
    set clocks [get_pins -of_objects $cells -filter "is_register_clock == 1"]
    set inputs [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"]
    dict set clock_pins $kind $clocks
    dict set input_pins $kind $inputs
    lappend all_clocks {*}$clocks
    lappend all_inputs {*}$inputs
}

# Path groups
# The collar's compare registers read the macros directly, so they count as
# BIST paths and not as reads.
set compare_registers {*.bist_fail*}
set compare_pins [get_pins -quiet $compare_registers/D]
set bist_clocks [get_pins -quiet u_bist.*/CLK]
set groups {}
dict for {kind master} $kinds {
    lappend groups [list $kind read [list -from [dict get $clock_pins $kind]] $compare_registers]
    lappend groups [list $kind write [list -to [dict get $input_pins $kind]] {}]
}
lappend groups [list bist collar [list -from $bist_clocks -to $all_inputs] {}]
lappend groups [list bist compare [list -from $all_clocks -to $compare_pins] {}]

# The test modes' case analysis blocks some reads: test_mode selects the
# collars' read data bypass in shift and capture, and in bist the held
# offline flag blocks the frame buffers' read data. So a read group may be
# empty there, but never in func.
set blocking_modes {shift capture bist}

proc group_name {group} {
    return "[lindex $group 0] [lindex $group 1]"
}

proc to_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc start_of {path_end} {
    return [[$path_end path] start_path]
}

# Worst path to each endpoint of a group, worst first, without the excluded
# endpoints
proc group_paths {group min_max scene} {
    lassign $group kind path arguments excluded
    set ends {}
    foreach path_end [find_timing_paths {*}$arguments -path_delay $min_max -scenes $scene \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set end_pin [get_full_name [$path_end pin]]
        if {$excluded ne "" && [string match $excluded $end_pin]} {
            continue
        }
        lappend ends [list [to_ps [$path_end slack]] [get_full_name [[start_of $path_end] pin]] $end_pin]
    }
    return [lsort -real -index 0 $ends]
}

# Macro derates
# Every setting names all four factors, so none carries over from the last.
proc apply_derate {delay_late delay_early check_late check_early} {
    foreach master [dict values $::kinds] {
        set cells [get_lib_cells */$master]
        set_timing_derate -cell_delay -late $delay_late $cells
        set_timing_derate -cell_delay -early $delay_early $cells
        set_timing_derate -cell_check -late $check_late $cells
        set_timing_derate -cell_check -early $check_early $cells
    }
}

# One macro arc of each kind, as timed under the current setting: the
# clock-to-output of the worst macro read, and the setup and hold time at the
# worst macro input.
proc macro_arcs {read_pin input_pin} {
    set arcs {}
    set clock_pin [get_pins -of_objects [[get_pins $read_pin] instance] -filter "is_register_clock == 1"]
    foreach {min_max scene} {max SS min FF} {
        set path_end [lindex [find_timing_paths -through [get_pins $read_pin] -path_delay $min_max -scenes $scene] 0]
        set output_arrival [to_ps [[start_of $path_end] arrival]]
        lappend arcs [expr {$output_arrival - [get_property $clock_pin arrival_${min_max}_rise]}]
    }
    foreach {min_max scene} {max SS min FF} {
        set path_end [lindex [find_timing_paths -to [get_pins $input_pin] -path_delay $min_max -scenes $scene] 0]
        lappend arcs [to_ps [$path_end margin]]
    }
    return $arcs
}

# Reference arcs
# A search or a property query frees the path ends found before it, so each
# is read at once.
set worst_read [lindex [find_timing_paths -from $all_clocks -path_delay max -scenes SS -sort_by_slack] 0]
if {$worst_read eq ""} {
    refuse "no macro read is timed"
}
set read_pin [get_full_name [[start_of $worst_read] pin]]
set worst_input [lindex [find_timing_paths -to $all_inputs -path_delay max -scenes SS -sort_by_slack] 0]
if {$worst_input eq ""} {
    refuse "no macro input is timed"
}
set input_pin [get_full_name [$worst_input pin]]

# Settings
# signoff is the constraints as read, typical has every macro factor at 1,
# budget puts the macros' delays and checks at 1.5 times typical, and
# fast_output keeps the budget's hold time with the typical clock-to-output,
# which is the harder case for hold from a macro.
set checks {setup max SS hold min FF}
set settings {signoff typical budget fast_output}
set setting_checks {signoff {setup hold} typical {} budget {setup hold} fast_output {hold}}
set setting_factors [list typical {1 1 1 1} budget [list $budget $budget $budget $budget] \
                         fast_output [list $budget 1 $budget $budget]]

set paths_report [open $report_dir/paths.rpt w]
set misses_report [open $report_dir/misses.rpt w]
foreach setting $settings {
    if {[dict exists $setting_factors $setting]} {
        apply_derate {*}[dict get $setting_factors $setting]
    }
    dict set arcs $setting [macro_arcs $read_pin $input_pin]

    foreach group $groups {
        foreach {check min_max scene} $checks {
            if {$check ni [dict get $setting_checks $setting]} {
                continue
            }
            set ends [group_paths $group $min_max $scene]
            dict set results [group_name $group] $check $setting $ends
            if {![llength $ends]} {
                continue
            }
            lassign [lindex $ends 0] slack start end
            puts $paths_report "\n[group_name $group], $check, $setting: worst slack [format %.1f $slack] ps"
            set through [concat [get_pins -quiet $start] [get_ports -quiet $start]]
            sta::redirect_string_begin
            report_checks -through $through -to [get_pins $end] -path_delay $min_max -scenes $scene \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1
            puts $paths_report [sta::redirect_string_end]
            if {$setting ne "signoff"} {
                foreach item $ends {
                    if {[lindex $item 0] >= 0} {
                        break
                    }
                    puts $misses_report [format "%-16s %-6s %-12s %8.1f  %s -> %s" \
                        [group_name $group] $check $setting {*}$item]
                }
            }
        }
    }
}
close $paths_report
close $misses_report

# Derate check
# The budget must time every arc at exactly 1.5 times its typical value, and
# fast_output the early clock-to-output at its typical value.
set arc_names {"clock-to-output, late (SS)" "clock-to-output, early (FF)" "setup time (SS)" "hold time (FF)"}
set derate_report [open $report_dir/derate.rpt w]
puts $derate_report "Macro arcs as timed, in ps, and their ratio to typical"
puts $derate_report "read $read_pin"
puts $derate_report "input $input_pin\n"
puts $derate_report [format "%-28s %18s %18s %18s %18s" arc {*}$settings]
set typical [dict get $arcs typical]
set derate_faults {}
foreach name $arc_names index {0 1 2 3} {
    set line [format %-28s $name]
    set base [lindex $typical $index]
    foreach setting $settings {
        set value [lindex [dict get $arcs $setting] $index]
        set ratio [expr {$value / $base}]
        append line [format " %9.1f (%5.3f)" $value $ratio]
        if {![dict exists $setting_factors $setting]} {
            continue
        }
        set factor [lindex [dict get $setting_factors $setting] $index]
        if {abs($ratio - $factor) > 0.001} {
            lappend derate_faults "$name under $setting is [format %.3f $ratio] times typical, not $factor"
        }
    }
    puts $derate_report $line
}
close $derate_report
if {[llength $derate_faults]} {
    refuse "derate not applied: [join $derate_faults {; }]"
}

# Summary rows
# Hold rows give the worse of budget and fast_output.
set summary [open $report_dir/summary.tsv w]
set rows 0
set misses 0
foreach group $groups {
    set name [group_name $group]
    lassign $group kind path
    foreach {check min_max scene} $checks {
        set signoff [dict get $results $name $check signoff]
        if {![llength $signoff]} {
            if {$path eq "read" && $mode in $blocking_modes} {
                puts $summary [join [list $kind $path $mode $check "none, blocked by case analysis" - - - - - -] \t]
                continue
            }
            refuse "$name: no $check path"
        }
        set budget_ends [dict get $results $name $check budget]
        set fast_ends {}
        if {$check eq "hold"} {
            set fast_ends [dict get $results $name $check fast_output]
        }
        set worst [lindex $budget_ends 0]
        set missed {}
        foreach item [concat $budget_ends $fast_ends] {
            if {[lindex $item 0] < 0} {
                dict set missed [lindex $item 2] 1
            }
            if {[lindex $item 0] < [lindex $worst 0]} {
                set worst $item
            }
        }
        set fast_slack -
        if {[llength $fast_ends]} {
            set fast_slack [format %.1f [lindex $fast_ends 0 0]]
        }
        lassign $worst slack start end
        puts $summary [join [list $kind $path $mode $check [format %.1f [lindex $signoff 0 0]] \
            [format %.1f [lindex $budget_ends 0 0]] $fast_slack [dict size $missed] \
            [llength $budget_ends] $start $end] \t]
        incr rows
        incr misses [expr {[dict size $missed] > 0}]
    }
}
close $summary
puts "SRAM MARGIN $mode: $rows rows, $misses with a miss at $budget times typical"
