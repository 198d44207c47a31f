# Move the port registers that the tree clocks far from the clock's mean
# The core reset synchronizer stands at the west end of the spine, and the
# ungated register clock reaches it over 126 um of wire to a leaf of its own.
# Its output register (u_core_reset/reset_out_n), a port register, stood
# 103.9 ps after the clock's mean at SS at sign-off on run bev-route-6,
# against 47.15, and the flow read it 118.7 ps late after the tree on the
# next run. No tree net of its branch lies near it. Each port register that
# the flow reads more than LANGUR_PORT_LATE_PS after the mean moves to the
# leaf net of the same branch, among those whose registers arrive within
# LANGUR_PORT_CLOCK_WINDOW_PS of the mean, that stands nearest to it, and
# stands among that net's registers; detailed placement legalizes it. On run
# bev-route-7 no leaf of the branch lay within that window, and the register
# stayed 99.5 ps late: it then takes the leaf whose registers arrive nearest
# the mean, if that is within half of LANGUR_PORT_LATE_PS. The registers on
# its old leaf that feed it (a synchronizer's first stage) move with it.
set block [ord::get_db_block]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl
estimate_parasitics -placement

# Early port registers move the same way when LANGUR_PORT_EARLY_PS is set,
# since sign-off allows 47 ps either side of the mean.
set late_ps $::env(LANGUR_PORT_LATE_PS)
set early_ps [expr {[info exists ::env(LANGUR_PORT_EARLY_PS)] ? $::env(LANGUR_PORT_EARLY_PS) : {}}]
set window_ps $::env(LANGUR_PORT_CLOCK_WINDOW_PS)
set late_moved 0
set early_left [dict create]
set late_left [dict create]
dict for {clock_port members} [langur_port_register_groups $block] {
    set mean [lindex [langur_clock_sink_mean $clock_port] 0]
    set leaf_nets [dict create]
    foreach member $members {
        lassign $member inst root
        set clock_iterm [$inst findITerm CLK]
        set arrival [langur_clock_arrival [langur_pin_name $inst CLK]]
        set offset [expr {$arrival - $mean}]
        if {$offset <= $late_ps && ($early_ps eq {} || -$offset <= $early_ps)} {
            continue
        }
        set limit_ps [expr {$offset > 0 ? $late_ps : $early_ps}]
        lassign [$clock_iterm getAvgXY] ok x y

        # Leaf nets of the branch whose registers arrive near the mean
        if {![dict exists $leaf_nets [$root getName]]} {
            set candidates {}
            foreach entry [langur_tree_nets $root] {
                lassign $entry net driver dx dy repeater
                if {!$repeater} {
                    continue
                }
                set sinks {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                        lappend sinks $iterm
                    }
                }
                if {[llength $sinks] == 0 || [llength $sinks] > 24} {
                    continue
                }
                set sum 0.0
                set sum_x 0
                set sum_y 0
                foreach sink $sinks {
                    set sum [expr {$sum + [langur_clock_arrival [langur_pin_name [$sink getInst] CLK]]}]
                    lassign [$sink getAvgXY] ok sx sy
                    incr sum_x $sx
                    incr sum_y $sy
                }
                set count [llength $sinks]
                lappend candidates [list $net [expr {$sum / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
            dict set leaf_nets [$root getName] $candidates
        }
        set best {}
        foreach candidate [dict get $leaf_nets [$root getName]] {
            lassign $candidate net net_arrival cx cy
            if {$net eq [$clock_iterm getNet] || abs($net_arrival - $mean) > $window_ps} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            foreach candidate [dict get $leaf_nets [$root getName]] {
                lassign $candidate net net_arrival cx cy
                set net_offset [expr {abs($net_arrival - $mean)}]
                if {$net eq [$clock_iterm getNet] || $net_offset > $limit_ps / 2} {
                    continue
                }
                if {$best eq {} || $net_offset < $best_offset} {
                    set best $candidate
                    set best_offset $net_offset
                    set best_distance [expr {abs($cx - $x) + abs($cy - $y)}]
                }
            }
        }
        if {$best eq {}} {
            if {$offset < 0 && [info exists ::env(LANGUR_PORT_DELAY_CELL)]} {
                dict lappend early_left [[$clock_iterm getNet] getName] $clock_iterm
                continue
            }
            if {$offset > 0 && [info exists ::env(LANGUR_PORT_UP_UM)]} {
                dict set late_left [$inst getName] [list $clock_iterm $clock_port]
                continue
            }
            puts [format "WARNING: port register %s %+.1f ps from the mean has no other leaf net" \
                [$inst getName] $offset]
            continue
        }
        lassign $best net net_arrival cx cy

        # Move the register with the registers on its leaf that feed its D
        # directly or through one inverter, such as a synchronizer's stages
        set movers [list $inst]
        set feeders [list [[$inst findITerm D] getNet]]
        lassign [langur_driver [lindex $feeders 0]] kind feeder
        if {$kind eq "iterm" && [regexp {^(INV|BUF)} [[[$feeder getInst] getMaster] getName]]} {
            lappend feeders [[[$feeder getInst] findITerm A] getNet]
        }
        foreach iterm [[$clock_iterm getNet] getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [$iterm isOutputSignal] || [$other findITerm QN] eq "NULL"} {
                continue
            }
            if {[[$other findITerm QN] getNet] in $feeders} {
                lappend movers $other
            }
        }
        set step [ord::microns_to_dbu 1.08]
        set shift 0
        foreach mover $movers {
            [$mover findITerm CLK] disconnect
            [$mover findITerm CLK] connect $net
            $mover setLocation [expr {$cx + $shift}] $cy
            incr shift $step
            if {$mover ne $inst} {
                puts "  with [$mover getName]"
            }
        }
        incr late_moved
        puts [format "Port register %s, %+.1f ps from the mean, moved %.1f um to %s, whose registers arrive %+.1f ps from it" \
            [$inst getName] $offset [ord::dbu_to_microns $best_distance] [$net getName] \
            [expr {$net_arrival - $mean}]]
    }
}
estimate_parasitics -placement
puts "Moved $late_moved port registers"

# Hang the late port registers that found no leaf net higher in their branch
# Such a register moves its clock pin to the net above its leaf buffer, still
# inside its gate's branch, if that net's driver stands within
# LANGUR_PORT_UP_UM, and again one net higher while that brings it nearer the
# mean; a move that takes it further is undone.
dict for {name entry} $late_left {
    lassign $entry clock_iterm clock_port
    set inst [$clock_iterm getInst]
    set start_net [$clock_iterm getNet]
    set mean [lindex [langur_clock_sink_mean $clock_port] 0]
    set offset [expr {[langur_clock_arrival [langur_pin_name $inst CLK]] - $mean}]
    set first $offset
    set levels 0
    for {set level 0} {$level < 3 && $offset > $window_ps} {incr level} {
        set here [$clock_iterm getNet]
        lassign [langur_driver $here] kind driver
        if {$kind ne "iterm" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set up [[[$driver getInst] findITerm A] getNet]
        lassign [langur_driver $up] kind up_driver
        if {$kind ne "iterm"} {
            break
        }
        lassign [$up_driver getAvgXY] ok ux uy
        lassign [$clock_iterm getAvgXY] ok x y
        if {[ord::dbu_to_microns [expr {abs($ux - $x) + abs($uy - $y)}]] > $::env(LANGUR_PORT_UP_UM)} {
            break
        }
        $clock_iterm disconnect
        $clock_iterm connect $up
        estimate_parasitics -placement
        set moved [expr {[langur_clock_arrival [langur_pin_name $inst CLK]] - $mean}]
        if {abs($moved) >= abs($offset)} {
            $clock_iterm disconnect
            $clock_iterm connect $here
            estimate_parasitics -placement
            break
        }
        set offset $moved
        incr levels
    }
    if {$levels > 0} {
        incr late_moved
        puts [format "Port register %s, %+.1f ps from the mean, up %d nets to %s, now %+.1f ps" \
            $name $first $levels [[$clock_iterm getNet] getName] $offset]
    } else {
        puts [format "WARNING: port register %s %+.1f ps from the mean has no other leaf net" $name $first]
    }
}

# Mean offset in ps of some registers' clock pins from their clock's mean,
# and their centre
proc langur_pins_offset {iterms clock_port} {
    set mean [lindex [langur_clock_sink_mean $clock_port] 0]
    set sum 0.0
    set sx 0
    set sy 0
    foreach iterm $iterms {
        set sum [expr {$sum + [langur_clock_arrival [langur_pin_name [$iterm getInst] CLK]]}]
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $iterms]
    return [list [expr {$sum / $count - $mean}] [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Delay the early port registers that found no leaf net
# The registers of one clock net take a chain of LANGUR_PORT_DELAY_CELL, one
# cell a round at their centre, until the flow reads them less than
# LANGUR_PORT_DELAY_TARGET_PS before the mean or LANGUR_PORT_DELAY_ROUNDS
# have run.
if {[dict size $early_left] > 0} {
    set master [[ord::get_db] findMaster $::env(LANGUR_PORT_DELAY_CELL)]
    if {$master eq "NULL"} {
        error "no cell $::env(LANGUR_PORT_DELAY_CELL)"
    }
    set delay_count 0
    dict for {net_name iterms} $early_left {
        set clock_port [lindex [langur_branch_root [[lindex $iterms 0] getNet]] 1]
        set net [$block findNet $net_name]
        set cells 0
        lassign [langur_pins_offset $iterms $clock_port] offset cx cy
        while {$offset <= -$::env(LANGUR_PORT_DELAY_TARGET_PS) && $cells < $::env(LANGUR_PORT_DELAY_ROUNDS)} {
            set delay [odb::dbInst_create $block $master "port_clock_delay_$delay_count"]
            incr delay_count
            incr cells
            set delay_net [odb::dbNet_create $block "[$delay getName]_clk"]
            $delay_net setSigType CLOCK
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $delay_net
            }
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delay_net
            $delay setLocation $cx $cy
            $delay setPlacementStatus PLACED
            global_connect
            estimate_parasitics -placement
            set net $delay_net
            lassign [langur_pins_offset $iterms $clock_port] offset cx cy
        }
        set names {}
        foreach iterm $iterms {
            lappend names [[$iterm getInst] getName]
        }
        set level [expr {$offset > -$::env(LANGUR_PORT_DELAY_TARGET_PS) ? "" : "WARNING: "}]
        puts [format "%sPort registers %s: %d delay cells, now %+.1f ps from the mean" \
            $level [join $names ", "] $cells $offset]
        incr late_moved
    }
}
