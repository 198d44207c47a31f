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
# driver gets a repeater near halfway, shared with the other far loads within
# half that distance of it, and the pass repeats on the new nets until no
# load is that far. Macro pins (the SRAMs and partitions, whose clocks other
# steps set) and the loads named in LANGUR_CLOCK_REPEATER_SKIP (the tree
# builder's dummy loads, and the partitions' clock delay buffers, which
# partition_clocks.tcl sets from the partitions' hold) are left as they are. A
# repeater's point lies outside the macros and leaves at most four fifths of
# the wire on either side (langur_repeater_point below).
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

set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

proc langur_in_macro {x y macro_boxes} {
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# A point for a repeater on the wire from the driver at (x0, y0) to the load
# at (x1, y1), outside the macros, that leaves at most four fifths of the
# wire on either side of it; of those, the one nearest the middle. The
# points tried lie on the straight line and on both L-shaped routes at a
# fraction of the wire, and just outside a macro that holds such a point.
# On run bev-route-15 an L route's corner beside the driver took a root
# gate's enable register 1 um nearer a round, behind 13 repeaters in a row.
# A point that bounded only the load's side did the same beside the load:
# on run bev-clean-21, 12 repeaters stood within 5 um of each other at the
# frame gate, one wire of 80 um still ahead of them, and put about 110 ps
# at FF into the frame gate's branch after the tree was balanced.
proc langur_repeater_point {x0 y0 x1 y1 macro_boxes die} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set sx [expr {$dx < 0 ? -1 : 1}]
    set sy [expr {$dy < 0 ? -1 : 1}]
    set whole [expr {abs($dx) + abs($dy)}]
    set step 1000
    lassign $die lx ly ux uy
    set points {}
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
        set along [expr {$fraction * $whole}]
        set straight [list [expr {round($x0 + $fraction * $dx)}] [expr {round($y0 + $fraction * $dy)}]]
        if {$along <= abs($dx)} {
            set x_first [list [expr {round($x0 + $sx * $along)}] $y0]
        } else {
            set x_first [list $x1 [expr {round($y0 + $sy * ($along - abs($dx)))}]]
        }
        if {$along <= abs($dy)} {
            set y_first [list $x0 [expr {round($y0 + $sy * $along)}]]
        } else {
            set y_first [list [expr {round($x0 + $sx * ($along - abs($dy)))}] $y1]
        }
        lappend points $straight $x_first $y_first
        foreach box $macro_boxes {
            lassign $box bx0 by0 bx1 by1
            lassign $straight px py
            if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
                lappend points [list [expr {$bx0 - $step}] $py] [list [expr {$bx1 + $step}] $py] \
                    [list $px [expr {$by0 - $step}]] [list $px [expr {$by1 + $step}]]
            }
        }
    }
    set best {}
    set best_side {}
    foreach point $points {
        lassign $point px py
        if {$px < $lx || $px > $ux || $py < $ly || $py > $uy || [langur_in_macro $px $py $macro_boxes]} {
            continue
        }
        set driver_side [expr {abs($px - $x0) + abs($py - $y0)}]
        set load_side [expr {abs($x1 - $px) + abs($y1 - $py)}]
        set side [expr {max($driver_side, $load_side)}]
        if {$side > 0.8 * $whole} {
            continue
        }
        if {$best eq {} || $side < $best_side} {
            set best $point
            set best_side $side
        }
    }
    return $best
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
            set point [langur_repeater_point $dx $dy $cx $cy $macro_boxes $die]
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
