# Netlist queries shared by the scan scripts

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The port that clocks a pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The flop or port behind a data net, through buffers and inverters
proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [[$driver getMTerm] getName] ni {Y}} {
            return [list cell $inst]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
            return [list cell $inst]
        }
        set net [$input getNet]
    }
    return {}
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}
