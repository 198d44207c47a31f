# Apply the engineering change to a clean routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# The same renames as the change session, whose swap list uses the new names
source $::env(LANGUR_ROOT)/flow/common/flat_names.tcl
langur_fix_flat_names $block

# Swap each listed cell to its new master
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "Applied $count swaps"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
