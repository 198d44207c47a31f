# Hang the SRAM clock pins on the built clock tree

set lead_ps $::env(LANGUR_SRAM_CLOCK_LEAD_PS)
set block [ord::get_db_block]

source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl

estimate_parasitics -placement
foreach {inst_name net_name} $::langur_sram_clocks {
    set inst [$block findInst $inst_name]
    set clk_iterm [$inst findITerm clk]

    # Earliest clock arrival of the registers that drive the SRAM's inputs
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
        }
    }
    set earliest {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {$clock_pin eq {}} {
            continue
        }
        set arrival [langur_arrival [get_full_name $clock_pin]]
        if {$earliest eq {} || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$earliest eq {}} {
        error "$inst_name: no register drives its inputs"
    }
    set target [expr {$earliest - $lead_ps}]

    # Pick the tree net
    # The net's driver must be early enough at the fast corner, since every
    # fakeram input needs 50 ps of hold. Each picosecond of extra lead comes
    # off the setup slack of the SRAM's inputs, so it counts as much as 2 um
    # of clock wire in the choice.
    set location [$clk_iterm getAvgXY]
    set sx [lindex $location 1]
    set sy [lindex $location 2]
    set best {}
    set best_distance {}
    set earliest_net {}
    # Only nets that a tree buffer drives are taken, because an SRAM clock pin
    # on a gate's own output slowed that gate by 110 ps.
    foreach entry [langur_tree_nets [$block findNet $net_name]] {
        lassign $entry net driver x y repeater
        if {!$repeater} {
            continue
        }
        set arrival [langur_arrival $driver]
        if {$earliest_net eq {} || $arrival < $earliest_arrival} {
            set earliest_net $net
            set earliest_arrival $arrival
        }
        if {$arrival > $target} {
            continue
        }
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        set cost [expr {[ord::dbu_to_microns $distance] + 2.0 * ($target - $arrival)}]
        if {$best eq {} || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
            set best_arrival $arrival
        }
    }
    # Fall back on the earliest net below the SRAM's own gate
    # A gated branch can be too shallow for the lead. The SRAM then stays on
    # its own gate, and hold repair buffers its inputs.
    if {$best eq {} && $earliest_net eq {}} {
        set earliest_net [$block findNet $net_name]
        set earliest_arrival $earliest
    }
    if {$best eq {}} {
        set best $earliest_net
        set best_arrival $earliest_arrival
        set best_distance 0
        puts [format "WARNING: %s: no tree net is %s ps ahead of its registers, earliest %.1f ps ahead" \
            $inst_name $lead_ps [expr {$earliest - $earliest_arrival}]]
    }
    $clk_iterm connect $best
    puts [format "SRAM clock %s on %s: input registers from %.1f ps, net driven at %.1f ps, %.1f um away" \
        $inst_name [$best getName] $earliest $best_arrival [ord::dbu_to_microns $best_distance]]
}
