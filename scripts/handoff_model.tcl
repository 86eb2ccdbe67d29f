# Read-back of one hand-off timing model under a small top

set model $::env(MODEL_LIB)
set check_dir $::env(CHECK_DIR)
set top $::env(TOP)
file mkdir $check_dir
set failed 0

proc result {ok text} {
    global failed
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        set failed 1
    }
}

if {![file readable $model]} {
    result 0 "no model $model"
    exit 1
}
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {library \(([^)]+)\)} $text -> library]} {
    result 0 "$model has no library group"
    exit 1
}
set shift [string match *_shift_* $library]

# Abstract
# OpenROAD reads the LEF too, and its pins must be the model's.
set tool [expr {[info commands read_lef] ne "" ? "OpenROAD" : "OpenSTA"}]
if {$tool eq "OpenROAD"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(BLOCK_LEF)
}
read_liberty $model

set lib_pins {}
foreach pin [get_lib_pins $library/$top/*] {
    set name [get_name $pin]
    if {![regexp {\[} $name] && [llength [get_lib_pins -quiet "$library/$top/$name\[*\]"]]} {
        continue
    }
    lappend lib_pins $name
}
set lib_pins [lsort $lib_pins]
result [expr {[llength $lib_pins] > 0}] "$tool reads $library, cell $top with [llength $lib_pins] pins"

if {$tool eq "OpenROAD"} {
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        result 0 "the LEF has no macro $top"
    } else {
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend lef_pins [string map {\\ ""} [$mterm getName]]
            }
        }
        set lef_pins [lsort $lef_pins]
        set only_lef {}
        set only_lib {}
        foreach pin $lef_pins {
            if {$pin ni $lib_pins} {
                lappend only_lef $pin
            }
        }
        foreach pin $lib_pins {
            if {$pin ni $lef_pins} {
                lappend only_lib $pin
            }
        }
        set width [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set height [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        result [expr {![llength $only_lef] && ![llength $only_lib]}] [format \
            "LEF macro %s (%.3f x %.3f um) has the model's %d signal pins (%d only in the LEF, %d only in the model)" \
            $top $width $height [llength $lef_pins] [llength $only_lef] [llength $only_lib]]
        foreach pin [lrange [concat $only_lef $only_lib] 0 9] {
            puts "FAIL pin $pin is in one view only"
        }
    }
}

# Small top
set verilog $check_dir/handoff_top.v
set channel [open $verilog w]
puts $channel "module handoff_top (core_clk, lite_clk, tck, s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready, tdo, scan_in, scan_out);"
puts $channel "  input core_clk, lite_clk, tck, s_axis_tvalid, m_axis_tready;"
puts $channel "  output s_axis_tready, m_axis_tvalid, tdo;"
puts $channel "  input \[15:0\] scan_in;"
puts $channel "  output \[15:0\] scan_out;"
puts $channel "  $top u_block (.core_clk(core_clk), .lite_clk(lite_clk), .tck(tck), .s_axis_tvalid(s_axis_tvalid),"
puts $channel "    .s_axis_tready(s_axis_tready), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .tdo(tdo),"
puts $channel "    .scan_in(scan_in), .scan_out(scan_out));"
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design handoff_top

# Clocks and ports, in the model's time unit (ps)
set core_period [expr {$shift ? 10000 : 941}]
set lite_period [expr {$shift ? 10000 : 1882}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_input_delay 0 -clock core_clk [get_ports {s_axis_tvalid m_axis_tready scan_in[*]}]
set_output_delay 0 -clock core_clk [get_ports {s_axis_tready m_axis_tvalid scan_out[*]}]
set_input_delay 0 -clock tck [get_ports tck]
set_output_delay 0 -clock tck [get_ports tdo]

# Arcs
if {$shift} {
    set arcs {max u_block/scan_in[0] min u_block/scan_in[0] max u_block/scan_out[0] min u_block/scan_out[15]}
} else {
    set arcs {max u_block/s_axis_tvalid min u_block/s_axis_tvalid max u_block/m_axis_tvalid max u_block/tdo}
}
foreach {delay pin} $arcs {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay]
    if {![llength $ends]} {
        result 0 "$library: no $delay path through $pin"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    result 1 [format "%s: %s path through %s, slack %.1f ps" $library $delay $pin $slack]
    report_checks -through [get_pins $pin] -path_delay $delay -format end
}

exit $failed
