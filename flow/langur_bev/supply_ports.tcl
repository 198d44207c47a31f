# Top supply ports

# Drop the supply pins that pdngen makes wherever a strap meets the die edge.
# The top is fed from its bumps alone, and pins at the edges would feed the
# drop analysis there as well.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set count 0
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
        incr count
    }
    puts "Removed $count $net_name pins"
}
