# DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# Removed for the equivalence check: the RTL drives them low, the chains drive them in the
# layout. Their nets stay, now unread.
if {$::env(REMOVE_SCAN_OUTPUTS)} {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {$removed != $::env(SCAN_CHAINS)} {
        error "$removed scan outputs found, $::env(SCAN_CHAINS) expected"
    }
}

# NETLIST
# Fill, decap and antenna cells have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]
            || [string match *antenna* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) from $::env(CHECK_DB)"
