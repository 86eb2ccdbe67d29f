# Read-back of the scan chain DEF, against the chain table

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Chain table, comment lines aside
set table {}
set channel [open $::env(CHAIN_TABLE)]
gets $channel header
while {[string match #* $header]} {
    gets $channel header
}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position instance kind
    dict lappend table $chain [list $instance $kind]
}
close $channel

# Chains as the DEF reader holds them
set failed 0
set chains [[[ord::get_db_block] getDft] getScanChains]
if {[llength $chains] != [dict size $table]} {
    puts "FAIL the DEF gives [llength $chains] scan chains, the table [dict size $table]"
    exit 1
}
foreach scan_chain $chains {
    set name [$scan_chain getName]
    if {![regexp {^chain(\d+)$} $name -> chain] || ![dict exists $table $chain]} {
        puts "FAIL scan chain '$name' is not in the table"
        set failed 1
        continue
    }
    set cells {}
    foreach partition [$scan_chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            foreach scan_inst [$list getScanInsts] {
                set inst [$scan_inst getInst]
                set master [[$inst getMaster] getName]
                lappend cells [list [string map {\\ ""} [$inst getName]] [expr {[string match DLL* $master] ? "lockup" : "flop"}]]
            }
        }
    }
    if {$cells ne [dict get $table $chain]} {
        puts "FAIL $name: the [llength $cells] cells in the DEF differ from the table's [llength [dict get $table $chain]] in kind or order"
        set failed 1
    }
}
if {!$failed} {
    set total [tcl::mathop::+ {*}[lmap {chain cells} $table { llength $cells }]]
    puts "PASS OpenROAD reads [llength $chains] scan chains from the DEF, $total cells in the table's order"
}
exit $failed
