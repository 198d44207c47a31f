# FRAME_CYCLES: timing repair of the new cells

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LANGUR_ROOT)/eco/frame_cycles_common.tcl

# Load with the functional mode's sign-off constraints alone
close [open $::env(RESULTS_DIR)/6_2_eco_empty.sdc w]
load_design 6_1_eco_placed.odb 6_2_eco_empty.sdc
set block [ord::get_db_block]
langur_eco_constraints $::env(LANGUR_ECO_FUNC_SDC)

# Hold the old layout
# The old nets that reach a new cell are held too: each new input is already
# buffered at its old driver.
set new_names [langur_eco_read_cells $::env(RESULTS_DIR)/6_0_eco_cells.tsv]
puts "New cells from the insertion: [dict size $new_names]"
langur_eco_hold $block $new_names

# Repair the new nets on placement estimates
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# The old paths read up to 56 ps short on placement estimates and cannot
# change, so repair stops at none of them. A margin brings in the new paths
# that routing makes longer: without it, the count gate's enable missed by
# 7.9 ps after routing, through an INVx1 and an OR3x1 of the new logic at
# 160 ps of slew (run bev-eco-5).
repair_timing -setup -setup_margin $::env(LANGUR_ECO_SETUP_REPAIR_MARGIN_PS)
repair_timing -hold -hold_margin $::env(LANGUR_ECO_HOLD_MARGIN_PS)
puts "Repair added [expr {[llength [$block getInsts]] - $before}] buffers"
report_worst_slack -max
report_worst_slack -min

# Legalize the new cells alone, since repair also resizes them
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $new_names [$inst getName]]} {
        dict set new_names [$inst getName] 1
    }
}
langur_eco_legalize $block $new_names
langur_eco_release $block

# Take the wires off every net that reaches a new cell
set cleared [langur_eco_clear_wires [lmap name [dict keys $new_names] {$block findInst $name}]]
puts "Destroyed the wires of $cleared old nets"
langur_eco_write_cells $block $new_names $::env(RESULTS_DIR)/6_2_eco_cells.tsv
orfs_write_db $::env(RESULTS_DIR)/6_2_eco_repaired.odb
