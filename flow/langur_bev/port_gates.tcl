# Clock the port units' gates to their port registers' mean
# Sign-off holds the top's port registers to within 47 ps of the mean clock
# arrival over all the clock's registers. The port registers stand at the die
# edges behind their units' gates. LANGUR_PORT_GATE_SHIFTS lists each gate
# with the picoseconds by which its clock input moves earlier, or "auto":
# the gate then moves by its port registers' mean offset from the clock's
# mean, as the flow reads them after the tree, later as well as earlier. A
# gate whose registers stand within LANGUR_PORT_GATE_AUTO_MIN_PS of the mean
# stays, and so does one with no tree net near enough to its target. The
# tree below a gate changes with the netlist, so a fixed shift does not
# carry from one netlist to the next; the flow's offsets after the tree are
# larger than sign-off's after routing, on both sides of the mean, so the
# mean itself is the target (runs/port_gates.rst). Each gate's clock pin
# moves to the tree net, within LANGUR_PORT_GATE_REACH_UM of the gate, whose
# driver's arrival is nearest the gate's arrival less the shift.

set block [ord::get_db_block]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl
estimate_parasitics -placement

# Mean offset in ps of the port registers behind a gate from their clock's
# mean, and their count
proc langur_gate_port_offset {block gate} {
    set sum 0.0
    set count 0
    dict for {clock_port members} [langur_port_register_groups $block] {
        set mean [lindex [langur_clock_sink_mean $clock_port] 0]
        foreach member $members {
            lassign $member inst root
            lassign [langur_driver $root] kind driver
            if {$kind ne "iterm" || [$driver getInst] ne $gate} {
                continue
            }
            set sum [expr {$sum + [langur_clock_arrival [langur_pin_name $inst CLK]] - $mean}]
            incr count
        }
    }
    if {$count == 0} {
        error "no port register hangs behind [$gate getName]"
    }
    return [list [expr {$sum / $count}] $count]
}

foreach {gate_name shift} $::env(LANGUR_PORT_GATE_SHIFTS) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "port gate $gate_name not found"
    }
    set auto [expr {$shift eq "auto"}]
    if {$auto} {
        lassign [langur_gate_port_offset $block $gate] offset count
        puts [format "Port gate %s: %d port registers %+.1f ps from the mean" $gate_name $count $offset]
        if {abs($offset) < $::env(LANGUR_PORT_GATE_AUTO_MIN_PS)} {
            continue
        }
        set shift $offset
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
    if {$best eq {} || abs($best_estimate - $target) > abs($shift) / 2.0} {
        puts [format "Gate %s at %.1f ps, asked %.1f ps; nearest tree nets:" $gate_name $arrival $target]
        foreach candidate [lrange [lsort -real -index 1 $seen] 0 24] {
            puts "  $candidate"
        }
        # An automatic shift that finds no net leaves the gate, and sign-off
        # judges its registers
        if {$auto} {
            puts [format "WARNING: port gate %s stays, no tree net within %s um clocks it %.0f ps earlier" \
                $gate_name $::env(LANGUR_PORT_GATE_REACH_UM) $shift]
            continue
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
    if {$auto} {
        lassign [langur_gate_port_offset $block $gate] offset count
        puts [format "Port gate %s: %d port registers now %+.1f ps from the mean" $gate_name $count $offset]
    }
}
