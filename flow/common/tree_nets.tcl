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
