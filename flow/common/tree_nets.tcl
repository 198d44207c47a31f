# Clock tree queries shared by the scripts that rehang clock pins

# An instance pin as a pattern for get_pins, with the brackets of bus-like
# names taken literally
proc langur_pin_name {inst pin} {
    return "[string map {[ \[ ] \]} [$inst getName]]/$pin"
}

# Tree nets below a net: the net and every net that a clock buffer or
# inverter below it drives, with each net's driver pin
proc langur_tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver {}
        set repeater 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [langur_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]
                set xy [$iterm getAvgXY]
                set repeater [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
            }
        }
        if {$driver eq {}} {
            foreach bterm [$net getBTerms] {
                set driver [$bterm getName]
                set xy [$bterm getFirstPinLocation]
                if {[llength $xy] == 2} {
                    set xy [list 1 {*}$xy]
                }
            }
        }
        if {$driver ne {}} {
            lappend found [list $net $driver [lindex $xy 1] [lindex $xy 2] $repeater]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

proc langur_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} {
        return 0.0
    }
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival]} {
        error "no arrival at $pin_name"
    }
    return $arrival
}

# The driver of a net, as {iterm PIN} or {bterm PORT}
proc langur_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list bterm $bterm]
    }
    return {}
}

proc langur_is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The net at the top of a register's branch, below its nearest clock gate
# (or the clock port), and the clock port itself
proc langur_branch_root {net} {
    set root {}
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [langur_driver $net] kind driver
        if {$kind eq {}} {
            error "clock net [$net getName] has no driver"
        }
        if {$kind eq "bterm"} {
            if {$root eq {}} {
                set root $net
            }
            return [list $root [$driver getName]]
        }
        set inst [$driver getInst]
        if {$root eq {} && ![langur_is_repeater $inst]} {
            set root $net
        }
        set next {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $name in {A CLK} && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq {}} {
            error "clock path through [$inst getName] has no input"
        }
        set net $next
    }
    error "clock path above [$net getName] is too deep"
}

# Registers on port paths, grouped by clock port as {register branch_root}
# lists: the ends of paths from the data inputs and the starts of paths to
# the outputs
proc langur_port_register_groups {block} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    # The test controls are held in the functional mode, where the window
    # binds, so their paths do not count. The scan ports' do: sign-off
    # counted 539 port registers on run stripe-route-6, 527 of them on data
    # ports and 12 behind scan_in or ahead of scan_out, among them a chain's
    # last register 54.6 ps after the mean at SS that the flow had not
    # balanced.
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && $name ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
        if {[llength $cell] == 1} {
            set inst [sta::sta_to_db_inst $cell]
            dict set registers [$inst getName] $inst
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        lappend outputs $port
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
        if {[llength $cell] == 1} {
            set inst [sta::sta_to_db_inst $cell]
            dict set registers [$inst getName] $inst
        }
    }

    # Group them by clock port, with each register's branch root
    set groups [dict create]
    dict for {name inst} $registers {
        # Clock gates and macros are not port registers
        if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"
            || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        lassign [langur_branch_root [[$inst findITerm CLK] getNet]] root clock_port
        dict lappend groups $clock_port [list $inst $root]
    }
    return $groups
}

proc langur_clock_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at $pin_name"
    }
    return $arrival
}

# Mean clock arrival over every register of the clock whose source is a
# port. Sign-off counts port budgets, and holds the port registers, from the
# mean over all the clock's registers, not over the port registers alone:
# the top's port registers stood 43 ps after that mean on average (runs
# bev-route-2). Clock gates and macros do not count.
proc langur_clock_sink_mean {clock_port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] ne $clock_port} {
                continue
            }
            set sum 0.0
            set count 0
            foreach pin [all_registers -clock $clock -clock_pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set sum [expr {$sum + [langur_clock_arrival [get_full_name $pin]]}]
                incr count
            }
            if {$count == 0} {
                error "no registers on clock [get_name $clock]"
            }
            return [list [expr {$sum / $count}] $count]
        }
    }
    error "no clock has the source $clock_port"
}
