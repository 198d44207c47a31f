# FRAME_CYCLES: choice of the timing fix on the routed layout, in one mode
#
# The paths under the margin are read from a text report, and each takes one
# threshold voltage step faster on up to three cells of its data path, those
# that keep the most hold slack. Every swap keeps its footprint, so no wire
# changes, and the session only writes the list of swaps: the apply session
# (frame_cycles_fix_apply.tcl) makes them in a database that no timing query
# has touched. In one session, each swapMaster and repair_timing stopped the
# next timing update with a segmentation fault, and path objects ending on a
# clock gating check could not be read either (run bev-eco-5).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LANGUR_ROOT)/eco/frame_cycles_common.tcl
close [open $::env(RESULTS_DIR)/6_4_eco_empty.sdc w]
load_design 6_1_fill.odb 6_4_eco_empty.sdc
set block [ord::get_db_block]
set mode $::env(LANGUR_ECO_MODE)

# Time the routed layout in one mode
langur_eco_extract $::env(RESULTS_DIR)/6_4_eco_fix_$mode.spef
langur_eco_constraints $::env(LANGUR_ECO_MODE_SDC)
report_worst_slack -max
report_worst_slack -min

# The next faster threshold voltage of a cell, or NULL
proc langur_faster {inst} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
        return NULL
    }
    if {$vt eq "SL"} {
        return NULL
    }
    set next [expr {$vt eq "R" ? "L" : "SL"}]
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

# The worst hold slack at a cell's outputs, or {} if none is timed
proc langur_hold_slack {inst} {
    set worst {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
            if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Read the data path cells of each path under the margin
# A path's data path runs from the line after the report's rule to its
# "data arrival time" line; each cell appears as INSTANCE/PIN (MASTER), and
# the last is the endpoint. A latch that borrows time reads a setup slack of
# exactly 0, which no swap changes: only a negative slack is a miss there,
# as in the base change stage (flow/common/eco.tcl).
set margin $::env(LANGUR_ECO_SETUP_MARGIN_PS)
set report_file $::env(REPORTS_DIR)/6_4_eco_fix_paths_$mode.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
    -format full -digits 2 > $report_file
set paths {}
set cells {}
set in_data 0
set end_master {}
set report [open $report_file]
while {[gets $report line] >= 0} {
    if {[string match "Startpoint:*" $line]} {
        set cells {}
        set in_data 0
        set end_master {}
    } elseif {[string match "-----*" [string trim $line]] && !$in_data && $cells eq {}} {
        set in_data 1
    } elseif {[string match "*data arrival time*" $line] && $in_data == 1} {
        set in_data 2
    } elseif {$in_data == 1 && [regexp {\s(\S+)/([^/\s]+) \((\S+)\)$} $line -> name pin master]} {
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
        set end_master $master
    } elseif {$in_data == 2 && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        if {!($slack >= 0 && [string match DLL* $end_master])} {
            lappend paths $cells
        }
        set in_data 3
    }
}
close $report
puts "$mode: [llength $paths] paths under $margin ps, latches that borrow time left out"

# Choose the swaps
set swaps [dict create]
foreach path $paths {
    set candidates {}
    foreach name $path {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # The report prints names without the database's escapes
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "no cell $name in the layout"
        }
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} $master]} {
            continue
        }
        set clock_net 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_net 1
            }
        }
        set faster [langur_faster $inst]
        set slack [langur_hold_slack $inst]
        if {$clock_net || $faster eq "NULL" || $slack eq {} || $slack < $::env(LANGUR_ECO_HOLD_MARGIN_PS)} {
            continue
        }
        lappend candidates [list $slack [$inst getName] [$faster getName]]
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
        lassign $candidate slack name faster
        if {![dict exists $swaps $name]} {
            dict set swaps $name $faster
        }
    }
}
set listing [open $::env(RESULTS_DIR)/6_4_eco_swaps_$mode.tsv w]
dict for {name faster} $swaps {
    puts "  $name: [[[$block findInst $name] getMaster] getName] to $faster"
    puts $listing "$name\t$faster"
}
close $listing
puts "$mode: [dict size $swaps] cells to swap"
