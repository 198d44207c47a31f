# Clock the port units' gates earlier
# Sign-off holds the top's port registers to within 47 ps of the mean clock
# arrival over all the clock's registers. The port registers stand at the die
# edges behind three unit gates, and on the routed top of run bev-route-2
# sign-off read their groups late: feature input +46 to +85 ps, state input
# +32 to +60 ps and output collector -12 to +38 ps, which also cost about
# seven hold buffers on each input port. The flow's own estimate after the
# tree puts these groups 40 to 50 ps earlier than its extraction after
# routing does, so the shifts are not judged here: LANGUR_PORT_GATE_SHIFTS
# lists each gate with the picoseconds by which its clock input is moved
# earlier, from that run's sign-off figures less the delays that the flow
# then added to some port registers. Each gate's clock pin moves to the tree
# net, within LANGUR_PORT_GATE_REACH_UM of the gate, whose driver's arrival
# is nearest the gate's arrival less the shift.

set block [ord::get_db_block]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl
estimate_parasitics -placement

foreach {gate_name shift} $::env(LANGUR_PORT_GATE_SHIFTS) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "port gate $gate_name not found"
    }
    set clock_iterm [$gate findITerm CLK]
    set current [$clock_iterm getNet]
    set arrival [langur_clock_arrival [langur_pin_name $gate CLK]]
    set target [expr {$arrival - $shift}]
    lassign [$clock_iterm getAvgXY] ok x y

    # Tree nets of the gate's clock, from the clock port down
    lassign [langur_branch_root $current] root clock_port
    set port_net [[$block findBTerm $clock_port] getNet]
    set best {}
    set seen {}
    foreach entry [langur_tree_nets $port_net] {
        lassign $entry net driver dx dy repeater
        if {!$repeater || $net eq $current} {
            continue
        }
        set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        lappend seen [list [$net getName] [format %.1f $distance] [format %.1f [langur_clock_arrival $driver]]]
        if {$distance > $::env(LANGUR_PORT_GATE_REACH_UM)} {
            continue
        }
        # The gate's own input wire is not known before the move; a micron of
        # it counts as a fifth of a picosecond
        set estimate [langur_clock_arrival $driver]
        set cost [expr {abs($estimate - $target) + 0.2 * $distance}]
        if {$best eq {} || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_estimate $estimate
            set best_distance $distance
        }
    }
    if {$best eq {} || abs($best_estimate - $target) > $shift / 2.0} {
        puts [format "Gate %s at %.1f ps, asked %.1f ps; nearest tree nets:" $gate_name $arrival $target]
        foreach candidate [lrange [lsort -real -index 1 $seen] 0 24] {
            puts "  $candidate"
        }
        error [format "no tree net within %s um clocks %s %.0f ps earlier" \
            $::env(LANGUR_PORT_GATE_REACH_UM) $gate_name $shift]
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    # A repeater left with no load goes
    lassign [langur_driver $current] kind old_driver
    if {[llength [$current getITerms]] == 1 && $kind eq "iterm" && [langur_is_repeater [$old_driver getInst]]} {
        puts "Removed [[$old_driver getInst] getName], which drove only the gate"
        odb::dbInst_destroy [$old_driver getInst]
        odb::dbNet_destroy $current
    }
    estimate_parasitics -placement
    set moved [langur_clock_arrival [langur_pin_name $gate CLK]]
    puts [format "Port gate %s: clock pin to %s (%.1f um), %.1f ps to %.1f ps, asked %.0f ps earlier" \
        $gate_name [$best getName] $best_distance $arrival $moved $shift]
}
