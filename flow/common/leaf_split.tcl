# Split the clock leaves that the router left too slow, on the routed layout
#
# The global router gives a clock net that drives register clock pins the
# signal layers, and the detailed router took one reg_clk leaf of run
# bev-clean-23 (clknet_leaf_5_reg_clk_regs, a BUFx24 and 40 register clock
# pins within 20 um) through a meander on M2 and M3 of about 3.7 kohm in all.
# Sign-off read up to 65.7 ps of clock slew at TT on 15 of its pins, against
# 60, where no other register leaf read over 43 ps. The change stage before
# (flow/common/eco.tcl) had already given its driver the fastest threshold
# voltage.
#
# This stage reads the change stage's extraction (5_4_eco.spef) with the
# first sign-off mode's constraints and takes every register clock pin whose
# slew at the slow corner is over LANGUR_ECO_CLOCK_SLEW_PS, the limit that
# the change stage uses. Each leaf net with such a pin keeps its driver for
# the eastern half of its registers, and the western half gets a copy of the
# driver on the same upstream net, placed at their centre. Only the new
# buffers move in legalization. The changed nets are routed again beside the
# routed nets, which the detailed router keeps as routed wiring (the method
# of eco/frame_cycles_route.tcl), for at most LANGUR_ECO_ROUTE_PASSES passes.
# The stage then extracts the wires again, writes 5_5_leaf_split.odb and
# 5_5_leaf_split.spef, and stops with an error if a register clock pin is
# still over the limit or the router left a violation. With no leaf over
# the limit it writes the layout unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
# The modes' constraints alone, as in the change stage (flow/common/eco.tcl)
close [open $::env(RESULTS_DIR)/5_5_leaf_split_empty.sdc w]
load_design 5_route.odb 5_5_leaf_split_empty.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl

proc langur_read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
langur_read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
set ::clock_tree_built 1
read_sdc [lindex $::env(LANGUR_ECO_SDC) 0]
set_propagated_clock [all_clocks]

# Register clock pins over the limit, by leaf net; the worst pin of each
proc langur_slow_leaves {block} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set slew [get_property [get_pins [langur_pin_name $inst CLK]] slew_max]
        if {![string is double -strict $slew]} {
            error "no slew for the clock pin [langur_pin_name $inst CLK]"
        }
        if {$slew > $::env(LANGUR_ECO_CLOCK_SLEW_PS)} {
            set name [[$clock_iterm getNet] getName]
            if {![dict exists $leaves $name] || $slew > [lindex [dict get $leaves $name] 0]} {
                dict set leaves $name [list $slew [$inst getName]]
            }
        }
    }
    return $leaves
}
set slow [langur_slow_leaves $block]
dict for {name worst} $slow {
    puts [format "Leaf %s: clock slew %.1f ps at %s, over %s ps" $name {*}$worst $::env(LANGUR_ECO_CLOCK_SLEW_PS)]
}
puts "Leaves over the clock slew limit: [dict size $slow]"
if {[dict size $slow] == 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_5_leaf_split.odb
    file copy -force $::env(RESULTS_DIR)/5_4_eco.spef $::env(RESULTS_DIR)/5_5_leaf_split.spef
    return
}

set changed {}
set added 0
foreach name [dict keys $slow] {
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
# The detailed router can stop with DRT-1231 (no access point) on a pin of
# a routed net that it takes up beside a violation (runs/frame_cycles_eco.rst).
# The nets of the pins listed in LANGUR_LEAF_ROUTE_RELEASE, one a line, if
# that file exists, are routed again with the changed nets.
if {[env_var_exists_and_non_empty LANGUR_LEAF_ROUTE_RELEASE] && [file exists $::env(LANGUR_LEAF_ROUTE_RELEASE)]} {
    set listing [open $::env(LANGUR_LEAF_ROUTE_RELEASE)]
    while {[gets $listing pin] >= 0} {
        set pin [string trim $pin]
        if {$pin eq ""} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no cell for the listed pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net on the listed pin $pin"
        }
        lappend changed [$iterm getNet]
        puts "Released the net [[$iterm getNet] getName] of the listed pin $pin"
    }
    close $listing
}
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

# Extract the wires again and check the clock pins
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_leaf_split.spef
write_spef $spef
langur_read_parasitics $spef
set slow [langur_slow_leaves $block]
dict for {name worst} $slow {
    puts [format "Leaf %s after the split: clock slew %.1f ps at %s, over %s ps" $name {*}$worst $::env(LANGUR_ECO_CLOCK_SLEW_PS)]
}
if {[dict size $slow] > 0} {
    error "[dict size $slow] clock leaves are still over the clock slew limit"
}
puts "Leaves over the clock slew limit after the split: 0"
