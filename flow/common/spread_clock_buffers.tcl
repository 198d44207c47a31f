# Spread the large clock buffers that stand together
# The tree builder's latency delay buffers stand where the chain starts, and
# legalization stacked five BUFx24 of the partition in adjacent rows beside
# an SRAM: sign-off read 1.44% of static drop there against 0.6% (runs
# stripe-route-3). At the top, the root's buffers and the partitions' clock
# delay buffers stand together at the spine centre, where the drop was
# highest. Each buffer whose name matches LANGUR_SPREAD_CELLS and that stands
# within LANGUR_SPREAD_UM of one already kept, in x and in y, moves to the
# nearest free point on a grid of that pitch around it, outside the macros'
# halos. detailed_placement legalizes it afterwards.

set block [ord::get_db_block]
set spacing $::env(LANGUR_SPREAD_UM)
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spacing * $dbu)}]
set core [$block getCoreArea]

# Macro boxes grown by the pitch
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
    }
}

proc langur_spread_free {x y kept macro_boxes pitch core width height} {
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
            return 0
        }
    }
    foreach point $kept {
        lassign $point kx ky
        if {abs($kx - $x) < $pitch && abs($ky - $y) < $pitch} {
            return 0
        }
    }
    return 1
}

# Buffers by name, so that the result does not depend on the database order
set buffers {}
foreach inst [$block getInsts] {
    foreach pattern $::env(LANGUR_SPREAD_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lappend buffers [list [$inst getName] $inst]
            break
        }
    }
}
set kept {}
set moved 0
set stuck 0
foreach pair [lsort -dictionary -index 0 $buffers] {
    set inst [lindex $pair 1]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[langur_spread_free $x $y $kept $macro_boxes $pitch $core $width $height]} {
        lappend kept [list $x $y]
        continue
    }
    # Rings of grid points around the buffer, nearest first
    set found {}
    for {set ring 1} {$ring <= 6 && $found eq {}} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set nx [expr {$x + $i * $pitch}]
                set ny [expr {$y + $j * $pitch}]
                if {[langur_spread_free $nx $ny $kept $macro_boxes $pitch $core $width $height]} {
                    set distance [expr {abs($i) + abs($j)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance $nx $ny]
                    }
                }
            }
        }
        if {$best ne {}} {
            set found [lrange $best 1 2]
        }
    }
    if {$found eq {}} {
        incr stuck
        lappend kept [list $x $y]
        continue
    }
    $inst setLocation {*}$found
    lappend kept $found
    incr moved
}
puts "Spread clock buffers: [llength $buffers] matched, $moved moved at least [format %.1f $spacing] um apart, $stuck left with no free point"
