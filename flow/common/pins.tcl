# Pin placement procedures

# Routing tracks of the pin layers: offset and pitch across the pin
set ::pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048}}

# Bits of a port or bus, lowest first
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[string match "${name}\\\[*\\\]" $bterm_name]} {
            scan [string range $bterm_name [string length $name] end] {[%d]} index
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    set names {}
    foreach pair [lsort -integer -index 0 $bits] {
        lappend names [lindex $pair 1]
    }
    return $names
}

# Number of bits in a list of ports
proc bit_count {names} {
    set count 0
    foreach name $names {
        incr count [llength [port_bits $name]]
    }
    return $count
}

# Place ports along one die edge from position start, pitch apart, on tracks
# of layer; returns the next free position. North pins run west to east, and
# west and east pins south to north.
proc place_run {names edge start pitch layer} {
    set die [[ord::get_db_block] getDieArea]
    lassign [dict get $::pin_tracks $layer] offset track
    set length 0.192
    set position $start
    foreach name $names {
        foreach bit [port_bits $name] {
            set on_track [expr {$offset + round(($position - $offset) / $track) * $track}]
            switch $edge {
                north { set location [list $on_track [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]] }
                west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $on_track] }
                east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $on_track] }
            }
            set size [expr {$edge eq "north" ? [list 0.024 $length] : [list $length 0.024]}]
            place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

# Stop if a signal port was left without a place
proc check_pins_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no place"
        }
    }
}
