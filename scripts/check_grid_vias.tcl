# Check that every followpin rail takes a via stack from each strap it meets
#
# The standard-cell rails (M1 and M2 followpins) reach the grid only through
# the via stacks where an M5 strap of the same net crosses them. pdngen
# leaves out a stack, without a message, where the crossing touches a
# macro grid's halo: on run bev-route-14 the first row above each weight
# store SRAM had no VSS stack over the SRAM's width, and the top's worst
# static drop stood there. This check reads a database after the grid is
# built and fails on any rail and strap of one net that cross without a cut
# on each layer between them.
#
# Settings (environment): CHECK_ODB, the database; GRID_RAIL_LAYER (M2) and
# GRID_STRAP_LAYER (M5); GRID_DROP_VIAS, for the self-test only: this many
# stacks are removed first, which must make the check fail.

set odb_file $::env(CHECK_ODB)
set rail_layer [expr {[info exists ::env(GRID_RAIL_LAYER)] ? $::env(GRID_RAIL_LAYER) : "M2"}]
set strap_layer [expr {[info exists ::env(GRID_STRAP_LAYER)] ? $::env(GRID_STRAP_LAYER) : "M5"}]
set drop [expr {[info exists ::env(GRID_DROP_VIAS)] ? $::env(GRID_DROP_VIAS) : 0}]
if {![file readable $odb_file]} {
    puts "FAIL: grid_vias: $odb_file not readable"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The cut layers between the rail and the strap, by routing level
set low [[$tech findLayer $rail_layer] getRoutingLevel]
set high [[$tech findLayer $strap_layer] getRoutingLevel]
if {$low == 0 || $high <= $low} {
    puts "FAIL: grid_vias: $rail_layer and $strap_layer are not routing layers in that order"
    exit 1
}
set levels {}
for {set level $low} {$level < $high} {incr level} {
    lappend levels $level
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

set failed 0
set checked_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr checked_nets
    set rails {}
    set straps {}
    array unset cuts
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set bottom [[[$box getTechVia] getBottomLayer] getRoutingLevel]
                } else {
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                }
                set key "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
                lappend cuts($key) $bottom
                if {$bottom == [lindex $levels end]} {
                    lappend stacks $box
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq $rail_layer} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq $strap_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Self-test: remove the top cut of some full stacks
    if {$drop > 0} {
        set removed 0
        foreach box $stacks {
            if {$removed >= $drop} {
                break
            }
            set key "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
            if {[llength [lsort -unique $cuts($key)]] < [llength $levels]} {
                continue
            }
            set cuts($key) [lsearch -all -inline -not -exact $cuts($key) [lindex $levels end]]
            odb::dbSBox_destroy $box
            incr removed
        }
        puts "Self-test: removed the top cut of $removed via stacks of [$net getName]"
    }

    if {![llength $rails] || ![llength $straps]} {
        puts "FAIL: grid_vias: [$net getName] has [llength $rails] $rail_layer rails and [llength $straps] $strap_layer straps"
        incr failed
        continue
    }

    # Each crossing of a rail and a strap needs a cut on every level
    set crossings 0
    set missing {}
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set cx [expr {($sx0 + $sx1) / 2}]
        foreach rail $rails {
            lassign $rail rx0 ry0 rx1 ry1
            if {$rx0 > $sx0 || $rx1 < $sx1 || $ry0 < $sy0 || $ry1 > $sy1} {
                continue
            }
            incr crossings
            set key "$cx,[expr {($ry0 + $ry1) / 2}]"
            foreach level $levels {
                if {![info exists cuts($key)] || $level ni $cuts($key)} {
                    lappend missing [list $cx [expr {($ry0 + $ry1) / 2}]]
                    break
                }
            }
        }
    }
    if {$crossings == 0} {
        puts "FAIL: grid_vias: no $rail_layer rail of [$net getName] crosses an $strap_layer strap"
        incr failed
        continue
    }
    puts [format "%s: %d crossings of %s rails and %s straps, %d without a full via stack" \
        [$net getName] $crossings $rail_layer $strap_layer [llength $missing]]
    foreach point [lrange $missing 0 19] {
        puts "  no via stack at ([um [lindex $point 0]], [um [lindex $point 1]])"
    }
    if {[llength $missing]} {
        puts "FAIL: grid_vias: [$net getName] lacks [llength $missing] via stacks"
        incr failed
    }
}
if {$checked_nets == 0} {
    puts "FAIL: grid_vias: no supply net in $odb_file"
    exit 1
}
if {$failed} {
    puts "GRID VIA CHECK FAILED: $failed nets"
    exit 1
}
puts "GRID VIA CHECK PASSED: $checked_nets supply nets"
