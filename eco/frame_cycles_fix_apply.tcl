# FRAME_CYCLES: apply one mode's threshold voltage swaps to the routed layout
#
# The swaps come from frame_cycles_fix.tcl. Each keeps its cell's footprint,
# place and pins, so the wires stay as routed.

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/6_4_eco_empty.sdc w]
load_design 6_1_fill.odb 6_4_eco_empty.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(LANGUR_ECO_MODE)

set listing [open $::env(RESULTS_DIR)/6_4_eco_swaps_$mode.tsv]
set count 0
while {[gets $listing line] >= 0} {
    lassign [split $line \t] name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot swap $name to $master_name"
    }
    set before [$inst getMaster]
    if {[$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]} {
        error "$master_name does not keep the footprint of $name"
    }
    $inst swapMaster $master
    incr count
}
close $listing
puts "Fix in $mode: applied $count threshold voltage swaps"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
