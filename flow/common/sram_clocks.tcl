# Hang the SRAM clock pins on the built clock tree

set lead_ps $::env(LANGUR_SRAM_CLOCK_LEAD_PS)
set block [ord::get_db_block]

source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl

# Whether an SRAM's clock pin may hang behind a repeater of its own
# LANGUR_SRAM_CLOCK_REPEAT is 1 for every SRAM, or a list of instance
# patterns.
proc langur_sram_repeats {inst_name} {
    if {![info exists ::env(LANGUR_SRAM_CLOCK_REPEAT)]} {
        return 0
    }
    if {$::env(LANGUR_SRAM_CLOCK_REPEAT) eq "1"} {
        return 1
    }
    foreach pattern $::env(LANGUR_SRAM_CLOCK_REPEAT) {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

# Pick the tree net for one SRAM: the earliest input register, the chosen
# net with its arrival and distance, and the earliest net of its branch
proc langur_sram_pick {block inst_name net_name lead_ps} {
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
            set ::langur_sram_first_register [get_full_name $cell]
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
        if {!$repeater || [string match sram_clock_repeater_* $driver]} {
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
        # LANGUR_SRAM_CLOCK_REACH_UM bounds the clock wire: on run bev-route-4
        # two SRAM clock pins 31 and 75 um from their net's buffer slowed it,
        # and a clock gate on the same net read 77 ps of slew at TT
        if {[info exists ::env(LANGUR_SRAM_CLOCK_REACH_UM)] && ![langur_sram_repeats $inst_name]
            && [ord::dbu_to_microns $distance] > $::env(LANGUR_SRAM_CLOCK_REACH_UM)} {
            continue
        }
        set cost [expr {[ord::dbu_to_microns $distance] + 2.0 * ($target - $arrival)}]
        if {$best eq {} || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
            set best_arrival $arrival
        }
    }
    return [list $earliest $best [expr {$best eq {} ? 0 : $best_arrival}] \
        [expr {$best eq {} ? 0 : $best_distance}] $earliest_net [expr {$earliest_net eq {} ? 0 : $earliest_arrival}]]
}

# Move an SRAM's clock gate earlier by at least shift_ps
# The gate takes the tree net above it, within 40 um, that brings its clock
# pin nearest that shift. The registers behind the gate move with it, and
# timing repair takes up the skew to the rest.
proc langur_gate_earlier {block net_name shift_ps} {
    lassign [langur_driver [$block findNet $net_name]] kind driver
    if {$kind ne "iterm" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set gate [$driver getInst]
    set clock_iterm [$gate findITerm CLK]
    set parent [$clock_iterm getNet]
    set gate_pin [langur_pin_name $gate CLK]
    set gate_arrival [langur_arrival $gate_pin]
    lassign [langur_driver $parent] kind parent_driver
    set own 0.0
    if {$kind eq "iterm"} {
        set own [expr {$gate_arrival - [langur_arrival [langur_pin_name [$parent_driver getInst] [[$parent_driver getMTerm] getName]]]}]
    }
    set goal [expr {$gate_arrival - $shift_ps}]
    lassign [$clock_iterm getAvgXY] ok gx gy
    set root [lindex [langur_branch_root $parent] 0]
    set best {}
    foreach entry [langur_tree_nets $root] {
        lassign $entry net driver x y repeater
        if {!$repeater || $net eq $parent} {
            continue
        }
        set distance [ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]
        set estimate [expr {[langur_arrival $driver] + $own}]
        if {$distance > 40.0 || $estimate > $goal + 5.0} {
            continue
        }
        set cost [expr {$goal - $estimate + 0.2 * $distance}]
        if {$best eq {} || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_estimate $estimate
        }
    }
    if {$best eq {}} {
        return 0
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    puts [format "SRAM gate %s moved from %s to %s: clock pin from %.1f to about %.1f ps" \
        [$gate getName] [$parent getName] [$best getName] $gate_arrival $best_estimate]
    estimate_parasitics -placement
    return 1
}

# Hang an SRAM's clock pin on a tree net
# Where LANGUR_SRAM_CLOCK_REPEAT takes the SRAM, a pin further than
# LANGUR_SRAM_CLOCK_REACH_UM from the net's driver hangs behind a repeater of
# its own halfway, and the pick is not bounded by the reach. On run
# stripe-route-9 line buffer 0's clock pin hung on a leaf whose BUFx24 stood
# 60 um away, and the change stage's faster threshold voltage on it, for the
# slew, gave the partition's worst static drop (1.036% against 0.6%). Bounded
# to 40 um, no net of the tree was early enough for three of the six SRAMs,
# which then fell back on the earliest net of the root's delay chain and
# trailed their registers by up to 75 ps.
proc langur_sram_hang {block inst net} {
    set clk_iterm [$inst findITerm clk]
    set name "sram_clock_repeater_[string map {/ _ \\ {} [ {} ] {}} [$inst getName]]"
    set old [$block findInst $name]
    if {[$clk_iterm getNet] ne "NULL"} {
        $clk_iterm disconnect
    }
    if {$old ne "NULL"} {
        set old_net [[$old findITerm Y] getNet]
        odb::dbInst_destroy $old
        if {$old_net ne "NULL"} {
            odb::dbNet_destroy $old_net
        }
    }
    lassign [langur_driver $net] kind driver
    if {![langur_sram_repeats [$inst getName]] || $kind ne "iterm"} {
        $clk_iterm connect $net
        return 0
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$clk_iterm getAvgXY] ok sx sy
    set distance [ord::dbu_to_microns [expr {abs($sx - $dx) + abs($sy - $dy)}]]
    if {$distance <= $::env(LANGUR_SRAM_CLOCK_REACH_UM)} {
        $clk_iterm connect $net
        return 0
    }
    # Halfway, or another point along the wire outside every macro, or
    # else 2 um out from the SRAM's edge at its pin: the top's weight store
    # SRAMs stand side by side, and a straight wire from a far net crosses
    # them end to end.
    set macro_boxes {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            set box [$other getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # LANGUR_SRAM_REPEATER_AT lists the fractions of the way to the pin to
    # try. Near the pin, the long wire carries only the repeater's input and
    # the SRAM's 25 fF clock pin hangs on a short one: on run bev-route-15
    # the wire from a repeater halfway to the row buffer's SRAM took 38 ps
    # at FF.
    set fractions {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8}
    if {[info exists ::env(LANGUR_SRAM_REPEATER_AT)]} {
        set fractions $::env(LANGUR_SRAM_REPEATER_AT)
    }
    set candidates {}
    foreach fraction $fractions {
        lappend candidates [list [expr {round($dx + $fraction * ($sx - $dx))}] [expr {round($dy + $fraction * ($sy - $dy))}]]
    }
    set box [$inst getBBox]
    set out [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set edges [list [expr {abs($sx - [$box xMin])}] [list [expr {[$box xMin] - $out}] $sy] \
                    [expr {abs($sx - [$box xMax])}] [list [expr {[$box xMax] + $out}] $sy] \
                    [expr {abs($sy - [$box yMin])}] [list $sx [expr {[$box yMin] - $out}]] \
                    [expr {abs($sy - [$box yMax])}] [list $sx [expr {[$box yMax] + $out}]]]
    foreach {gap edge_point} [lsort -stride 2 -index 0 -integer $edges] {
        lappend candidates $edge_point
    }
    set point {}
    foreach candidate $candidates {
        lassign $candidate x y
        set inside 0
        foreach macro $macro_boxes {
            lassign $macro x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            set point [list $x $y]
            break
        }
    }
    if {$point eq {}} {
        error "no free point for the clock repeater of [$inst getName]"
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANGUR_CLOCK_REPEATER)] $name]
    set repeated [odb::dbNet_create $block "${name}_clk"]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $clk_iterm connect $repeated
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    global_connect
    puts [format "SRAM clock %s: repeater %s at (%.1f, %.1f) on the %.1f um to %s" \
        [$inst getName] $name [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] \
        $distance [$net getName]]
    return 1
}

set ::langur_moved_gates {}
estimate_parasitics -placement
foreach {inst_name net_name} $::langur_sram_clocks {
    set inst [$block findInst $inst_name]
    set clk_iterm [$inst findITerm clk]
    lassign [langur_sram_pick $block $inst_name $net_name $lead_ps] earliest best best_arrival best_distance earliest_net earliest_arrival

    # Move the SRAM's gate when its whole branch is too late for the lead
    # A gate moves once. It goes back when the lead gains less than a third of the
    # shift, which happens when the SRAM's earliest input registers sit behind
    # the same gate and move with it.
    lassign [langur_driver [$block findNet $net_name]] kind gate_pin
    if {$best eq {} && $earliest_net ne {} && $kind eq "iterm" && [[$gate_pin getInst] getName] ni $::langur_moved_gates} {
        set gate [$gate_pin getInst]
        set parent [[$gate findITerm CLK] getNet]
        set lead [expr {$earliest - $earliest_arrival}]
        set shift [expr {$lead_ps - $lead + 5.0}]
        if {[langur_gate_earlier $block $net_name $shift]} {
            lappend ::langur_moved_gates [$gate getName]
            lassign [langur_sram_pick $block $inst_name $net_name $lead_ps] earliest best best_arrival best_distance earliest_net earliest_arrival
            if {$best eq {} && $earliest - $earliest_arrival < $lead + $shift / 3} {
                [$gate findITerm CLK] disconnect
                [$gate findITerm CLK] connect $parent
                estimate_parasitics -placement
                puts [format "SRAM gate %s back on %s: the lead grew only to %.1f ps" \
                    [$gate getName] [$parent getName] [expr {$earliest - $earliest_arrival}]]
                lassign [langur_sram_pick $block $inst_name $net_name $lead_ps] earliest best best_arrival best_distance earliest_net earliest_arrival
            }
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
    langur_sram_hang $block $inst $best
    puts [format "SRAM clock %s on %s: input registers from %.1f ps, net driven at %.1f ps, %.1f um away" \
        $inst_name [$best getName] $earliest $best_arrival [ord::dbu_to_microns $best_distance]]
}
