# Read-back of the spare cell table on the final database

set table_file $::env(SPARE_TABLE)
set failed 0
set faults 0

proc fault {text} {
    global failed faults
    set failed 1
    incr faults
    if {$faults <= 20} {
        puts "FAIL $text"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Table
if {![file readable $table_file]} {
    puts "FAIL no spare cell table $table_file"
    exit 1
}
set listed {}
set channel [open $table_file]
set number 0
set header ""
while {[gets $channel line] >= 0} {
    incr number
    if {[string match #* $line]} {
        continue
    }
    if {$header eq ""} {
        set header $line
        if {$header ne "instance\tcell\tx_um\ty_um\torientation\tuse\tpins"} {
            puts "FAIL $table_file:$number: unexpected header '$header'"
            exit 1
        }
        continue
    }
    set fields [split $line \t]
    lassign $fields name cell x y orientation use pins
    if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y]
            || $use ni {free used tie} || ![regexp {^(\S+=\S+)( \S+=\S+)*$} $pins]} {
        puts "FAIL $table_file:$number: unreadable line '$line'"
        exit 1
    }
    if {[dict exists $listed $name]} {
        fault "$name is listed twice"
    }
    dict set listed $name [list $cell $x $y $orientation $use $pins]
}
close $channel
if {$header eq ""} {
    puts "FAIL $table_file has no header line"
    exit 1
}

# Spares in the database
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
if {![dict size $listed] && [dict size $spares]} {
    fault "the table lists no spare cell while the database holds [dict size $spares]"
}
dict for {name inst} $spares {
    if {![dict exists $listed $name]} {
        fault "$name ([[$inst getMaster] getName]) is in the database but not in the table"
    }
}

# Each listed spare against the database
proc is_tie {inst} {
    regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]
}
set gates 0
set ties 0
set used 0
dict for {name row} $listed {
    lassign $row cell x y orientation use pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "$name is listed but not in the database"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        fault "$name is $master in the database, $cell in the table"
    }
    lassign [$inst getLocation] db_x db_y
    set place [format "%.3f %.3f %s" [expr {double($db_x) / $dbu}] [expr {double($db_y) / $dbu}] [$inst getOrient]]
    if {$place ne [format "%.3f %.3f %s" $x $y $orientation]} {
        fault "$name is at $place in the database, at $x $y $orientation in the table"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fault "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {![$inst isDoNotTouch]} {
        fault "$name has no dont_touch"
    }

    if {($use eq "tie") != [is_tie $inst]} {
        fault "$name is listed as $use"
    }
    set db_pins {}
    set joined 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        lappend db_pins $pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[is_tie $inst]} {
            # A tie net may reach spare gates alone.
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {$other ne $iterm && ![string match spare_* [[$other getInst] getName]]} {
                    fault "$name ties [[$other getInst] getName]/[[$other getMTerm] getName], which is no spare"
                }
            }
            if {[llength [$net getBTerms]]} {
                fault "$name ties a port"
            }
        } elseif {[$iterm isInputSignal]} {
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq "" || ![is_tie $driver] || ![string match spare_* [$driver getName]]} {
                if {$use eq "used"} {
                    incr joined
                } else {
                    fault "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a spare tie net"
                }
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            if {$use eq "used"} {
                incr joined
            } else {
                fault "$name/$pin drives [$net getName], which is connected"
            }
        }
    }
    if {$use eq "used" && !$joined} {
        fault "$name is listed as used, but its pins are on tie nets or open"
    }
    if {$use eq "used"} {
        incr used
    }
    if {[join [lsort $db_pins] " "] ne $pins} {
        fault "$name has pins [join [lsort $db_pins] " "] in the database, $pins in the table"
    }
    if {[is_tie $inst]} {
        incr ties
    } else {
        incr gates
    }
}

if {$faults > 20} {
    puts "FAIL [expr {$faults - 20}] more faults"
}
if {!$failed && ![dict size $listed]} {
    puts "PASS the table lists no spare cell and the database holds no spare_* instance"
} elseif {!$failed} {
    puts "PASS [dict size $listed] spare cells ($gates gates, $used of them used, $ties tie cells) as listed, FIRM and dont_touch, the free gates' inputs on tie nets and outputs open; the database holds no other spare_* instance"
}
exit $failed
