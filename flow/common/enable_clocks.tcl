# Hang the root gates' enable registers on the built clock tree

set block [ord::get_db_block]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl
estimate_parasitics -placement
foreach {register_name net_name gate_name} $::langur_enable_clocks {
    set register [$block findInst $register_name]
    set clock_iterm [$register findITerm CLK]

    # Find the window between the gate and the latest register feeding the enable
    set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set feeding_arrival $gate_arrival
    foreach cell [get_fanin -to [get_pins $register_name/D] -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {$clock_pin ne {}} {
            set feeding_arrival [expr {max($feeding_arrival, [get_property $clock_pin arrival_max_rise])}]
        }
    }
    set target [expr {($gate_arrival + $feeding_arrival) / 2}]

    # Pick the tree net nearest the target arrival and the register
    set location [$clock_iterm getAvgXY]
    set best {}
    foreach entry [langur_tree_nets [$block findNet $net_name]] {
        lassign $entry net driver x y repeater
        set pin [get_pins -quiet $driver]
        set arrival 0.0
        if {$pin ne {}} {
            set arrival [get_property $pin arrival_max_rise]
        }
        set distance [ord::dbu_to_microns [expr {abs($x - [lindex $location 1]) + abs($y - [lindex $location 2])}]]
        # Keep to nets within 50 um, since a register hung 100 um from its
        # driver saw 105 ps of clock slew against the 60 ps limit
        set cost [expr {abs($arrival - $target) + 0.5 * $distance + ($distance > 50.0 ? 1000.0 : 0.0)}]
        # and, with LANGUR_ENABLE_LATEST_PS, to nets at most that long after
        # the gate: on a trial of run bev-route-5 stripe_enable[3] hung on a
        # net 702 ps after its gate, and the enable path missed setup by 61.7
        # ps after repair
        if {[info exists ::env(LANGUR_ENABLE_LATEST_PS)] && $arrival > $gate_arrival + $::env(LANGUR_ENABLE_LATEST_PS)} {
            set cost [expr {$cost + 2000.0}]
        }
        if {$best eq {} || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
        }
    }
    $clock_iterm connect $best
    puts [format "Enable register %s on %s at %.1f ps: gate at %.1f ps, feeding registers up to %.1f ps" \
        $register_name [$best getName] $best_arrival $gate_arrival $feeding_arrival]
}
