# Trial metal change of one IDCODE bit on a copy of the final layout
#
# The bit's net is moved to the other cell of its pair and routed again. The
# layout before and after is written as DEF, and compare_wiring.py then says
# which cells and nets changed and on which layers.

source flow/settings.tcl
source flow/setup.tcl
read_db $::env(RESULTS_DIR)/9_final.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set trial $::env(TRIAL_DIR)
write_def $trial/before.def

set field $::env(TRIAL_FIELD)
set index $::env(TRIAL_INDEX)
set pair {}
foreach kind {high low} {
    set inst [$block findInst "u_tap.g_$field\[$index\].u_bit.u_$kind"]
    if {$inst eq "NULL"} {
        error "no IDCODE cell u_tap.g_$field\[$index\].u_bit.u_$kind"
    }
    lappend pair $inst
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# The cell that drives the bit's loads now, and its neighbour
set from {}
foreach inst $pair {
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set from $inst
        set bit_net $net
    }
}
if {$from eq {}} {
    error "neither cell of IDCODE $field bit $index drives a load"
}
set to [lindex $pair [expr {[lsearch $pair $from] == 0}]]
puts "Trial: IDCODE $field bit $index moves [$bit_net getName] from [$from getName] to [$to getName]"

global_route -start_incremental
set spare_net [[output_of $to] getNet]
foreach object [list $from $to $bit_net] {
    $object setDoNotTouch 0
}
if {$spare_net ne "NULL"} {
    $spare_net setDoNotTouch 0
}
[output_of $to] disconnect
if {$spare_net ne "NULL" && [llength [$spare_net getITerms]] == 0} {
    odb::dbNet_destroy $spare_net
}
[output_of $from] disconnect
[output_of $to] connect $bit_net
if {[info exists ::env(TRIAL_SWAP_CELL)]} {
    # Bad input: the new cell also changes flavor, a change in the base
    # layers (its implant)
    regsub {_R$} [[$to getMaster] getName] _L flavor
    $to swapMaster [[ord::get_db] findMaster $flavor]
}
set wire [$bit_net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
global_route -end_incremental
detailed_route -output_drc $trial/drc.rpt -verbose 0
set file [open $trial/drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "Trial detailed route: $violations violations"
if {$violations} {
    error "the trial's detailed route left $violations violations, see $trial/drc.rpt"
}
write_def $trial/after.def
puts "Trial bit net: [$bit_net getName]"
