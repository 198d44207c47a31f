# Port registers' clock arrivals

# Sign-off counts port budgets from the mean clock arrival of the registers
# on port paths, and holds each of them to within 5% of the period of that
# mean (47 ps at 943 ps). The mean is over all the clock's registers, not
# over the port registers alone. The tree builder balances these registers no
# closer than the rest, and the first layouts had 110 of 540 partition port
# registers, and 298 of 465 top ones, outside that window. Here each port
# register that lies more than LANGUR_PORT_CLOCK_WINDOW_PS from the mean of
# its clock moves to the tree net, below the same clock gate, whose arrival
# puts it nearest the mean. The mean is taken again after each pass. Runs
# up to stripe-route-3 and bev-route-2 took the port registers' own mean,
# which at the top stood 43 ps after the clock's.
set ::langur_port_window_ps $::env(LANGUR_PORT_CLOCK_WINDOW_PS)
set block [ord::get_db_block]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl
set ::langur_port_delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::langur_port_delay_count 0


estimate_parasitics -placement
set groups [langur_port_register_groups $block]

proc langur_report {label clock_port members} {
    set arrivals [lmap member $members { langur_clock_arrival [langur_pin_name [lindex $member 0] CLK] }]
    set mean [lindex [langur_clock_sink_mean $clock_port] 0]
    set worst 0.0
    set over 0
    foreach arrival $arrivals {
        set off [expr {abs($arrival - $mean)}]
        if {$off > $worst} {
            set worst $off
        }
        if {$off > $::langur_port_window_ps} {
            incr over
        }
    }
    puts [format "Port registers %s: %d, mean %.1f ps, worst %.1f ps off, %d more than %s ps off" \
        $label [llength $members] $mean $worst $over $::langur_port_window_ps]
    return $mean
}

dict for {clock_port members} $groups {
    set moved 0
    set added [dict create]
    set tree_nets [dict create]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set mean [langur_report "of $clock_port before pass $pass" $clock_port $members]
        foreach member $members {
            lassign $member inst root
            set clock_iterm [$inst findITerm CLK]
            set arrival [langur_clock_arrival [langur_pin_name $inst CLK]]
            if {abs($arrival - $mean) <= $::langur_port_window_ps} {
                continue
            }
            # The register's own wire and load delay behind its driver
            set current [$clock_iterm getNet]
            lassign [langur_driver $current] kind current_driver
            if {$kind ne "iterm"} {
                continue
            }
            set own [expr {$arrival - [langur_clock_arrival [langur_pin_name [$current_driver getInst] [[$current_driver getMTerm] getName]]]}]
            lassign [$clock_iterm getAvgXY] ok x y

            # Candidate nets below the same gate, driven by tree buffers
            if {![dict exists $tree_nets [$root getName]]} {
                dict set tree_nets [$root getName] [langur_tree_nets $root]
            }
            set best {}
            foreach entry [dict get $tree_nets [$root getName]] {
                lassign $entry net driver dx dy repeater
                if {!$repeater || $net eq $current} {
                    continue
                }
                if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 6} {
                    continue
                }
                # Keep the clock wire short and the net small, for clock slew
                set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
                if {$distance > 25.0 || [llength [$net getITerms]] > 16} {
                    continue
                }
                set estimate [expr {[langur_clock_arrival $driver] + $own}]
                # A micron of extra clock wire counts as a fifth of a picosecond
                set cost [expr {abs($estimate - $mean) + 0.2 * $distance}]
                if {$best eq {} || $cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                    set best_estimate $estimate
                }
            }
            if {$best eq {} || abs($best_estimate - $mean) >= abs($arrival - $mean) - 5.0} {
                continue
            }
            $clock_iterm disconnect
            $clock_iterm connect $best
            dict incr added [$best getName]
            incr moved
        }
        estimate_parasitics -placement
    }

    # Delay the registers that are still early
    # A branch below a clock gate can be too shallow for any tree net to be
    # late enough. Such registers get a clock buffer of their own on their
    # net, one more in each pass while they stay early.
    set delayed 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set mean [langur_report "of $clock_port before delay pass $pass" $clock_port $members]
        set arrivals [dict create]
        foreach member $members {
            set inst [lindex $member 0]
            dict set arrivals $inst [langur_clock_arrival [langur_pin_name $inst CLK]]
        }
        set bar [expr {$mean - $::langur_port_window_ps}]
        set early [dict create]
        foreach member $members {
            set inst [lindex $member 0]
            set arrival [dict get $arrivals $inst]
            if {$arrival < $bar} {
                dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
            }
        }
        if {[dict size $early] == 0} {
            break
        }
        dict for {net_name insts} $early {
            set net [$block findNet $net_name]
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [[$inst findITerm CLK] getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
            }
            set name "port_clock_delay_${::langur_port_delay_count}"
            incr ::langur_port_delay_count
            set buffer [odb::dbInst_create $block $::langur_port_delay_master $name]
            $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
            $buffer setPlacementStatus PLACED
            set delayed_net [odb::dbNet_create $block "${name}_clk"]
            $delayed_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed_net
            foreach inst $insts {
                set clock_iterm [$inst findITerm CLK]
                $clock_iterm disconnect
                $clock_iterm connect $delayed_net
            }
            incr delayed [llength $insts]
        }
        global_connect
        estimate_parasitics -placement
    }
    langur_report "of $clock_port after $moved moves and $delayed delays" $clock_port $members
}
