# Floorplan and scan check

set failures {}

# Record a failed check
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# Record a passed check
proc pass {message} {
    puts "ok: $message"
}

# Designed floorplan of each level
# Macro orientations are listed west to east for each master, south first
# where two share a column. The top's size follows from its stripes, so its
# utilization and aspect (given as 0) are not held.
set designs {
    langur_stripe {
        utilization 56 aspect 1.5 pin_edge north pin_layer M5
        top_layer M6 supply_layer M6 halo 2.0 chains 8
        orientations {fakeram_256x128 {MY R0 MY R0} fakeram7_64x256 {MY R0}}
    }
    langur_bev {
        utilization 0 aspect 0 pin_edge {west east} pin_layer M4
        top_layer M7 supply_layer none halo 2.0 chains 9
        orientations {langur_stripe {R0 MX R0 MX} fakeram_256x128 {MY R0}
                      fakeram_256x64 {MY R0 MY R0 MY R0}}
    }
}
set design [dict get $designs $::env(DESIGN_NAME)]

# Load the placed database
set database $::env(RESULTS_DIR)/$::env(CHECK_ODB)
puts "Checking $database against the $::env(DESIGN_NAME) floorplan"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Check the flow settings
foreach {variable expected} [list MAX_ROUTING_LAYER [dict get $design top_layer]] {
    if {$::env($variable) ne $expected} {
        fail "$variable is $::env($variable), not $expected"
    } else {
        pass "$variable $expected"
    }
}
foreach variable {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {$::env($variable) < [dict get $design halo]} {
        fail "$variable is $::env($variable) um, under [dict get $design halo] um"
    } else {
        pass "$variable $::env($variable) um"
    }
}

# Check the utilization and the aspect ratio
set cell_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_um2 [expr {$cell_um2 + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_um2 / ([um [$core dx]] * [um [$core dy]])}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[dict get $design utilization] > 0} {
    if {abs($utilization - [dict get $design utilization]) > 2.0} {
        fail [format "utilization %.1f%%, not %d +- 2%%" $utilization [dict get $design utilization]]
    } else {
        pass [format "utilization %.1f%%" $utilization]
    }
    if {abs($aspect - [dict get $design aspect]) > 0.05} {
        fail [format "core aspect %.3f, not %.2f" $aspect [dict get $design aspect]]
    } else {
        pass [format "core aspect %.3f" $aspect]
    }
}

# Check the pins' edges and layers
set edges {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne [dict get $design supply_layer]} {
                    fail "supply pin [$bterm getName] on $layer"
                }
                dict set supply_layers $layer 1
            }
        }
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge inside
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            dict incr edges $edge
            if {$edge ni [dict get $design pin_edge]} {
                fail "pin [$bterm getName] on the $edge edge"
            }
            if {[[$box getTechLayer] getName] ne [dict get $design pin_layer]} {
                fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
pass "signal pins by edge: $edges"
pass "supply pins on [dict keys $supply_layers]"

# Check the macros' places and orientations
set halo [dict get $design halo]
dict for {master_name orientations} [dict get $design orientations] {
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend placed [list [$box xMin] [$box yMin] [$inst getOrient]]
        }
    }
    set found [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]
    if {$found ne $orientations} {
        fail "$master_name orientations west to east are {$found}, not {$orientations}"
    } else {
        pass "$master_name orientations $found"
    }
}

# Check the keep-out around every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu $halo]
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x_max && $x_min < [$row_box xMax] &&
            [$row_box yMin] < $y_max && $y_min < [$row_box yMax]} {
            fail "row [$row getName] enters the $halo um keep-out of [$inst getName]"
        }
    }
}
pass "macro keep-outs of $halo um"

# Check that every row has a tap
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set untapped 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set taps 0
    if {[dict exists $tapped [$row_box yMin]]} {
        foreach x [dict get $tapped [$row_box yMin]] {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
                incr taps
            }
        }
    }
    if {!$taps} {
        incr untapped
        fail "row [$row getName] has no tap"
    }
}
pass "taps in all [llength [$block getRows]] rows"

# Trace the scan chains from their ports
# Synchronizer flops must stay off the chains.
set synchronizers {}
foreach module_inst [$block getModInsts] {
    if {[regexp {^langur_(sync_bit|reset_sync)\M} [[$module_inst getMaster] getName]]} {
        lappend synchronizers "[$module_inst getHierarchicalName]/"
    }
}
set scan_flops 0
set plain_flops 0
set synchronizer_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        foreach prefix $synchronizers {
            if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
                dict set synchronizer_flops [$inst getName] 1
            }
        }
        if {![dict exists $synchronizer_flops [$inst getName]]} {
            incr scan_flops
        }
    } elseif {[string match DFF* $master_name]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops have no scan"
}
proc langur_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set chained 0
for {set k 0} {$k < [dict get $design chains]} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$k\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set latches 0
    set partitions 0
    set ended 0
    while {$length <= $scan_flops} {
        set next "NULL"
        set repeaters {}
        set passage "NULL"
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name eq "SI"} {
                set next $load
            } elseif {$pin_name eq "D" && [string match DLL* [[$load getMaster] getName]]} {
                set passage [$load findITerm Q]
                incr latches
            } elseif {$pin_name eq "scan_in\[$k\]" && [[$load getMaster] isBlock]} {
                set passage [$load findITerm "scan_out\[$k\]"]
                incr partitions
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                lappend repeaters $load
            }
        }

        # Pass through a lockup latch or through a partition's own chain
        if {$next eq "NULL" && $passage ne "NULL"} {
            set net [$passage getNet]
            if {$net eq "NULL"} {
                break
            }
            continue
        }
        # End at the port, straight or through its port buffer
        if {$next eq "NULL"} {
            foreach candidate [concat [list $net] [lmap buffer $repeaters {langur_output_net $buffer}]] {
                if {$candidate eq "NULL"} {
                    continue
                }
                foreach bterm [$candidate getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$k\]"} {
                        set ended 1
                    }
                }
            }
        }

        # Follow a repeater only where the chain has not reached its port,
        # because the last flop's output may also feed functional buffers
        if {$next eq "NULL" && !$ended && [llength $repeaters] > 0} {
            set net [langur_output_net [lindex $repeaters end]]
            continue
        }
        if {$next eq "NULL"} {
            break
        }
        if {[dict exists $synchronizer_flops [$next getName]]} {
            fail "chain $k passes the synchronizer flop [$next getName]"
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $k does not reach scan_out\[$k\] after $length flops"
    }
    incr chained $length
    if {$partitions} {
        puts "chain $k: $length flops, then $partitions partitions through $latches lockup latches"
    } else {
        puts "chain $k: $length flops"
    }
}
if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
} else {
    pass "all $scan_flops scan flops on [dict get $design chains] chains,\
          [dict size $synchronizer_flops] synchronizer flops off them"
}

# Verdict
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures]"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
