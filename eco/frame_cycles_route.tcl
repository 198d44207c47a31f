# FRAME_CYCLES: routing of the changed nets alone

source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/6_2_eco_empty.sdc w]
load_design 6_2_eco_repaired.odb 6_2_eco_empty.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the signal nets into routed and changed
# The repair session took the wires off every net that reaches a new cell.
set held {}
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        lappend held $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend changed $net
    }
}
puts "Nets: [llength $held] routed, [llength $changed] to route"

# Find the area of the changed nets, with a margin
set margin [ord::microns_to_dbu $::env(LANGUR_ECO_ROUTE_MARGIN_UM)]
set area {}
foreach net $changed {
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {$area eq {}} {
            set area [list $x $y $x $y]
        }
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
}
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts [format "Changed nets lie within (%.1f, %.1f) to (%.1f, %.1f) um with the margin" \
          {*}[lmap value $area {expr {$value / 1000.0}}]]

# Test boxes against an area
proc langur_overlaps {box area} {
    lassign $box bx1 by1 bx2 by2
    lassign $area ax1 ay1 ax2 ay2
    return [expr {$bx1 <= $ax2 && $bx2 >= $ax1 && $by1 <= $ay2 && $by2 >= $ay1}]
}
proc langur_pin_box {net reach} {
    set box {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set bounds [$bterm getBBox]
        lappend xs [$bounds xMin] [$bounds xMax]
        lappend ys [$bounds yMin] [$bounds yMax]
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
}

# Find the keep-outs of the changed nets
# A routed net whose wire crosses a cell that a changed net reaches is
# routed again with the changed nets, because its wire can hide every
# access to that cell's pins. With keep-outs around the new cells alone, 3
# violations stayed after 20 passes (a trial). The keep-outs are binned on
# a 5 um grid.
set bin [ord::microns_to_dbu 5.0]
set reach [ord::microns_to_dbu 0.3]
set keepouts [dict create]
set keepout_count 0
set touched [dict create]
foreach net $changed {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $touched [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict set touched [$inst getName] 1
        set box [$inst getBBox]
        set keepout [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                         [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        for {set bx [expr {[lindex $keepout 0] / $bin}]} {$bx <= [lindex $keepout 2] / $bin} {incr bx} {
            for {set by [expr {[lindex $keepout 1] / $bin}]} {$by <= [lindex $keepout 3] / $bin} {incr by} {
                dict lappend keepouts $bx,$by $keepout
            }
        }
        incr keepout_count
    }
}
proc langur_in_keepout {keepouts bin x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $keepouts $bx,$by]} {
                continue
            }
            foreach keepout [dict get $keepouts $bx,$by] {
                if {[langur_overlaps [list $x1 $y1 $x2 $y2] $keepout]} {
                    return 1
                }
            }
        }
    }
    return 0
}
puts "Keep-outs around $keepout_count cells of the changed nets"

# Release the routed nets that cross a keep-out
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set released {}
set kept {}
foreach net $held {
    set crosses 0
    if {[langur_overlaps [langur_pin_box $net $margin] $area]} {
        $path_iterator begin [$net getWire]
        while {!$crosses && [$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[langur_in_keepout $keepouts $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set crosses 1
                    break
                }
            }
        }
    }
    if {$crosses} {
        odb::dbWire_destroy [$net getWire]
        lappend released $net
        lappend changed $net
    } else {
        lappend kept $net
    }
}
set held $kept
puts "Released [llength $released] routed nets that cross a keep-out"

# Release the nets of the pins on which an earlier attempt stopped
# (mk/eco.mk, eco-route)
set listed 0
if {[file exists $::env(LANGUR_ECO_ROUTE_RELEASE)]} {
    set listing [open $::env(LANGUR_ECO_ROUTE_RELEASE)]
    while {[gets $listing pin] >= 0} {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no cell for the listed pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend released $net
            lappend changed $net
            set held [lsearch -all -inline -not -exact $held $net]
            incr listed
        }
    }
    close $listing
}
puts "Released $listed routed nets of listed pins"

# Keep the routed nets as routed wiring
# The detailed router reads a routed net's wire as its initial routing and,
# in its first three passes, routes only the nets without one. Its later
# passes take up any net, old or new, beside a rule violation, and check
# every rule against every wire. Passes from the 18th take up every net again,
# so the router stops after 17 passes at most. Earlier trials held the routed
# nets as special wiring instead: the router then checked neither corner
# spacing nor end-of-line keep-outs against them, and sign-off found 262
# violations beside the rerouted nets (run bev-eco-5).
proc langur_wire_digest {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    # The router writes every wire again, so only the length tells a
    # net that it took up
    return [$wire getLength]
}
set digests [dict create]
foreach net $held {
    dict set digests [$net getName] [langur_wire_digest $net]
}
puts "Kept [llength $held] routed nets as routed wiring"

# Clear every pin's stored access points
# The router writes the access points of the pins that it routes, and the
# released layout's stored ones then pointed at freed data: pin access
# stopped with a segmentation fault, and the detailed router with a double
# free after its last pass (a trial).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}

# Route the changed nets
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set drc_report $::env(REPORTS_DIR)/6_2_eco_route_drc.rpt
file delete -force $drc_report
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $drc_report -droute_end_iter $::env(LANGUR_ECO_ROUTE_PASSES) -verbose 1
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "Routing: $violations violations"
if {$violations > 0} {
    error "the detailed router left $violations violations, listed in $drc_report"
}

# Count the routed nets that the router took up
set rerouted 0
foreach net $held {
    if {[langur_wire_digest $net] ne [dict get $digests [$net getName]]} {
        incr rerouted
    }
}
puts "The router took up $rerouted of the [llength $held] kept nets"
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unwired
    }
}
if {$unwired > 0} {
    error "$unwired signal nets have no wire after routing"
}
set unrouted 0
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        puts "unrouted: [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted changed nets have no wire"
}
puts "Routed [llength $changed] changed and released nets"
orfs_write_db $::env(RESULTS_DIR)/6_2_eco_route.odb

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
