# Repeat long clock wires
# The tree builder's upper levels, and the leaf buffers that split_leaves.tcl
# moved to their registers, left clock wires of up to 133 um with no
# repeater at the top (run bev-route-10). Sign-off read 105.8 ps of clock
# slew at TT on a register of one such net, against 60; the output
# collector's leaf whose buffer stood 96 um from its driver, with 287 ps of
# slew at its input, clocked 16 port registers 55 ps after the mean at SS
# against 47.15; and the core reset synchronizer's leaf, 127 um from its
# driver, clocked it 59.4 ps late.
#
# Each clock net load further than LANGUR_CLOCK_WIRE_UM (Manhattan) from its
# driver gets a repeater halfway, shared with the other far loads within
# half that distance of it, and the pass repeats on the new nets until no
# load is that far. Macro pins (the SRAMs and partitions, whose clocks other
# steps set) and the loads named in LANGUR_CLOCK_REPEATER_SKIP (the tree
# builder's dummy loads, and the partitions' clock delay buffers, which
# partition_clocks.tcl sets from the partitions' hold) are left as they are. A
# point inside a macro's box moves along the wire to the nearest free point.
# detailed_placement legalizes the repeaters afterwards.

set block [ord::get_db_block]
set reach [expr {round($::env(LANGUR_CLOCK_WIRE_UM) * [$block getDbUnitsPerMicron])}]
set group [expr {$reach / 2}]
set repeater_master [[ord::get_db] findMaster $::env(LANGUR_CLOCK_REPEATER)]
if {$repeater_master eq "NULL"} {
    error "clock repeater cell $::env(LANGUR_CLOCK_REPEATER) is not in the libraries"
}
set ignored [expr {[info exists ::env(LANGUR_CLOCK_REPEATER_SKIP)] ? $::env(LANGUR_CLOCK_REPEATER_SKIP) : {}}]
if {![info exists ::langur_clock_repeaters]} {
    set ::langur_clock_repeaters 0
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc langur_in_macro {x y macro_boxes} {
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# A point on the wire from (x0, y0) to (x1, y1), near its middle and outside
# the macros, that leaves at most three quarters of the wire to the load. On
# run bev-route-15 an L route's corner beside the driver took a root gate's
# enable register 1 um nearer a round, behind 13 repeaters in a row.
proc langur_repeater_point {x0 y0 x1 y1 macro_boxes} {
    set whole [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
        set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
        # The point itself, then the corners of an L-shaped route
        foreach corner [list [list $x $y] [list $x $y0] [list $x0 $y] [list $x $y1] [list $x1 $y]] {
            lassign $corner cx cy
            if {abs($x1 - $cx) + abs($y1 - $cy) > 0.75 * $whole} {
                continue
            }
            if {![langur_in_macro $cx $cy $macro_boxes]} {
                return $corner
            }
        }
    }
    return {}
}

proc langur_load_ignored {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set added 0
set stuck 0
set longest 0
for {set round 1} {$round <= 6} {incr round} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets [list [$net getName] $net]
        }
    }
    set round_added 0
    foreach pair [lsort -dictionary -index 0 $nets] {
        set net [lindex $pair 1]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$iterm eq $driver || [[$inst getMaster] isBlock] || [langur_load_ignored $inst $ignored]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > $reach} {
                lappend far [list $distance [$inst getName] $iterm $x $y]
            }
        }
        # Farthest first, then by name
        set far [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $far]]
        while {[llength $far] > 0} {
            lassign [lindex $far 0] distance name iterm fx fy
            if {$round == 1 && $distance > $longest} {
                set longest $distance
            }
            set members {}
            set rest {}
            foreach load $far {
                lassign $load d n it x y
                if {abs($x - $fx) + abs($y - $fy) <= $group} {
                    lappend members $load
                } else {
                    lappend rest $load
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach load $members {
                incr sum_x [lindex $load 3]
                incr sum_y [lindex $load 4]
            }
            set cx [expr {$sum_x / [llength $members]}]
            set cy [expr {$sum_y / [llength $members]}]
            set point [langur_repeater_point $dx $dy $cx $cy $macro_boxes]
            if {$point eq {}} {
                incr stuck
                puts "No free point for a repeater on [$net getName] towards $name"
                continue
            }
            set name "clock_repeater_$::langur_clock_repeaters"
            incr ::langur_clock_repeaters
            set repeater [odb::dbInst_create $block $repeater_master $name]
            set repeated [odb::dbNet_create $block "${name}_clk"]
            $repeated setSigType CLOCK
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $repeated
            foreach load $members {
                set it [lindex $load 2]
                $it disconnect
                $it connect $repeated
            }
            $repeater setLocation {*}$point
            $repeater setPlacementStatus PLACED
            incr round_added
            puts [format "Clock repeater %s on %s: %d loads, farthest %s at %.1f um" $name [$net getName] \
                [llength $members] [lindex $members 0 1] [ord::dbu_to_microns $distance]]
        }
    }
    incr added $round_added
    if {$round_added == 0} {
        break
    }
}
if {$stuck > 0} {
    error "$stuck long clock wires found no free point for a repeater"
}
global_connect
puts [format "Placed %d clock repeaters; the longest clock wire was %.1f um" $added [ord::dbu_to_microns $longest]]
