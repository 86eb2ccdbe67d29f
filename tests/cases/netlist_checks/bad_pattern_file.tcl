# A pattern file with one compared bit flipped (an unload or measure bit of the first stuck pattern, one of
# the first lite_transition pattern's unload bits, the first expected tdo of 1 in a tap pattern, or the last
# expected tdo of 1 in the bist pattern, its DONE bit), the first lite_transition pattern given a core_clk
# capture, or the first tap cycle record made unreadable

set modes {unload measure lite_unload lite_capture tdo record bist_tdo}
if {[llength $argv] != 3 || [lindex $argv 0] ni $modes} {
    puts stderr "usage: tclsh bad_pattern_file.tcl [join $modes |] PATTERN_FILE OUTPUT"
    exit 1
}
lassign $argv fault input output
set source [open $input r]
set target [open $output w]

proc flip {bits index} {
    set flipped [expr {[string index $bits $index] eq "0" ? "1" : "0"}]
    return [string replace $bits $index $index $flipped]
}

set pattern -1
set kind ""
set where ""
set unload_kind [expr {$fault eq "lite_unload" ? "lite_transition" : "stuck"}]
set lines {}
set last_one -1
while {[gets $source line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        pattern {
            lassign $fields - pattern kind
            set cycle -1
        }
        cycle {
            incr cycle
            if {$fault eq "bist_tdo" && $kind eq "bist" && [lindex $fields 5] eq "1"} {
                set last_one [llength $lines]
                set last_where "pattern $pattern bist cycle $cycle"
            } elseif {$where eq "" && $fault eq "tdo" && $kind eq "tap" && [lindex $fields 4] eq "1"} {
                set line [join [lreplace $fields 4 4 0] " "]
                set where "pattern $pattern tap cycle $cycle"
            } elseif {$where eq "" && $fault eq "record" && $kind eq "tap"} {
                set line [join [lreplace $fields 3 3 2] " "]
                set where "pattern $pattern tap cycle $cycle"
            }
        }
        unload {
            # The middle compared bit of the lowest chain that has one, so
            # that it stands for a captured flop rather than a chain's end
            lassign $fields - chain bits
            if {$where eq "" && $fault in {unload lite_unload} && $kind eq $unload_kind} {
                set compared [regexp -all -indices -inline {[01]} $bits]
                if {[llength $compared] > 0} {
                    set index [lindex $compared [expr {[llength $compared] / 2}] 0]
                    set line "unload $chain [flip $bits $index]"
                    set where "pattern $pattern unload chain $chain bit $index"
                }
            }
        }
        capture {
            if {$where eq "" && $fault eq "lite_capture" && $kind eq "lite_transition"} {
                set line "capture core+lite,core"
                set where "pattern $pattern capture"
            }
        }
        measure {
            set bits [lindex $fields 1]
            set index [string first 0 $bits]
            set one [string first 1 $bits]
            if {$index < 0 || ($one >= 0 && $one < $index)} {
                set index $one
            }
            if {$where eq "" && $fault eq "measure" && $index >= 0} {
                set line "measure [flip $bits $index]"
                set where "pattern $pattern measure output $index"
            }
        }
    }
    lappend lines $line
}
if {$last_one >= 0} {
    set fields [split [lindex $lines $last_one] " "]
    lset lines $last_one [join [lreplace $fields 5 5 0] " "]
    set where $last_where
}
foreach line $lines {
    puts $target $line
}
close $source
close $target
if {$where eq ""} {
    puts stderr "FAIL no pattern in $input can take the $fault fault"
    exit 1
}
puts $where
