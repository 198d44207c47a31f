# Split named clock leaf nets on the routed layout (trial, not in the build)
#
# On run bev-clean-23 the router took the reg_clk leaf clknet_leaf_5_reg_clk_regs
# (a BUFx24 and 41 register clock pins within 20 um) through wire of about
# 3.7 kohm in all, and sign-off read up to 65.7 ps of clock slew at TT
# on 15 of its pins, against 60. This script leaves each leaf net named in
# LANGUR_ECO_LEAF_SPLIT with its driver for the eastern half of its registers
# and gives the western half a copy of the driver on the same upstream net,
# placed at their centre. Only the new buffer moves in legalization, and the
# changed nets are routed again beside the routed nets, which the detailed
# router keeps as routed wiring (the method of eco/frame_cycles_route.tcl),
# for LANGUR_ECO_ROUTE_PASSES passes. It writes 5_5_leaf_split.odb.
#
# No make target runs it. Run by hand through the flow's "run" target on
# bev-clean-23 (run bev-leaf-1), its router left 492 violations after the
# first pass and 468 after the second, at about 15 minutes a pass, and was
# stopped (runs/clock_repeater_chains.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set changed {}
set added 0
foreach name $::env(LANGUR_ECO_LEAF_SPLIT) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock leaf net $name is not in the layout"
    }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {$driver eq {} || [llength $sinks] < 2} {
        error "clock leaf net $name has no driver or fewer than two register clock pins"
    }
    set driver_inst [$driver getInst]
    set upstream [[$driver_inst findITerm A] getNet]
    set sinks [lsort -integer -index 0 $sinks]
    set moved [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] "leaf_split_eco_$added"]
    set copy_net [odb::dbNet_create $block "leaf_split_eco_${added}_clk"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $upstream
    [$copy findITerm Y] connect $copy_net
    foreach sink $moved {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    incr added
    puts [format "Leaf %s: %d of %d register clock pins to %s (%s) at %.1f %.1f um" $name [llength $moved] \
        [llength $sinks] [$copy getName] [[$copy getMaster] getName] \
        [ord::dbu_to_microns [expr {$sum_x / [llength $moved]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $moved]}]]]
    lappend changed $net $copy_net $upstream
}
global_connect

# Legalize the new buffers alone
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {![string match leaf_split_eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets again, the routed nets kept as routed wiring
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set drc_report $::env(REPORTS_DIR)/5_5_leaf_split_drc.rpt
file delete -force $drc_report
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $drc_report -droute_end_iter $::env(LANGUR_ECO_ROUTE_PASSES) -verbose 1
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "Routing: $violations violations"
if {$violations > 0} {
    error "the detailed router left $violations violations, listed in $drc_report"
}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        error "changed net [$net getName] has no wire"
    }
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_5_leaf_split.odb
