# Engineering change on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Load without the flow's constraints
# The top's flow constraints give scan_en input delays against the reference
# pins of two clocks, and OpenSTA crashed in its arrival search
# (ArrivalVisitor::enqueueRefPinInputDelays) once the sign-off modes'
# constraints were read over them (run bev-route-8). The change reads only
# the modes' constraints.
close [open $::env(RESULTS_DIR)/5_4_eco_empty.sdc w]
load_design 5_route.odb 5_4_eco_empty.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Flat names that SPEF would read as a hierarchy are renamed first, so that
# the extraction below and every later view name them as the database does
# (flow/common/flat_names.tcl). The apply session renames them the same way.
source $::env(LANGUR_ROOT)/flow/common/flat_names.tcl
langur_fix_flat_names $block

# Extract the wires and give the parasitics to every corner
# extract_parasitics fills only the first corner, and the fast corner's hold
# then reads 70 ps too pessimistic, so the SPEF is read once a corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
proc read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
read_parasitics $spef

# Swap threshold voltages in each sign-off mode
# Only cells of the same footprint and pins are swapped, so the routing
# stands as it is and only the GDS is written again. A routed change with
# hold buffers met 632,000 router violations on its first pass and was
# dropped. A hold miss first slows its launching cell to RVT, then one cell
# of its path a round by one step, if that cell keeps setup margin. A setup
# miss then speeds one cell of its path a round by one step, if that cell
# keeps hold margin.
set ::clock_tree_built 1
set ::swapped 0
set ::original_masters [dict create]
foreach inst [$block getInsts] {
    dict set ::original_masters [$inst getName] [[$inst getMaster] getName]
}
set setup_keep $::env(LANGUR_ECO_SETUP_KEEP_PS)
set hold_keep $::env(LANGUR_ECO_HOLD_KEEP_PS)

# The same cell at another threshold voltage, or NULL
proc langur_vt_master {inst step} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        return NULL
    }
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
}

# Worst slack at a cell's output pins
proc langur_output_slack {inst side} {
    set worst {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [langur_pin_name $inst [[$iterm getMTerm] getName]]] slack_$side]
        if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Clock buffers and gates stay as they are
proc langur_drives_clock {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cells along a path, launching cell first and capturing cell left out
proc langur_path_cells {path} {
    set cells {}
    set end [get_cells -quiet -of_objects [get_property $path endpoint]]
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq {} || $cell eq $end} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[lsearch -exact $cells $inst] >= 0 || [[$inst getMaster] isBlock] || [langur_drives_clock $inst]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# The cells of each missing path, read in full before any swap, since a
# swap leaves the paths already found invalid
# A hold miss is a path under LANGUR_ECO_HOLD_TARGET_PS: the top's sign-off
# read one path at -0.007 ps that this extraction had met (run bev-route-3).
# A setup miss is one under LANGUR_ECO_SETUP_TARGET_PS (0 unless set): the
# top's sign-off read three input port paths up to 0.69 ps short that this
# extraction had met (run bev-route-16).
proc langur_misses {side} {
    set setup_target [expr {[info exists ::env(LANGUR_ECO_SETUP_TARGET_PS)] ? $::env(LANGUR_ECO_SETUP_TARGET_PS) : 0}]
    set target [expr {$side eq "min" ? $::env(LANGUR_ECO_HOLD_TARGET_PS) : $setup_target}]
    set misses {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 200 -slack_max $target] {
        set slack [get_property $path slack]
        set end [get_cells -quiet -of_objects [get_property $path endpoint]]
        # A latch that borrows time reads a setup slack of exactly 0, which
        # no swap changes: only a negative slack is a miss there
        if {$side eq "max" && $slack >= 0 && $end ne {}
            && [string match DLL* [get_property $end ref_name]]} {
            continue
        }
        if {$slack < $target} {
            lappend misses [list [langur_path_cells $path] [expr {$end eq {} ? {} : [sta::sta_to_db_inst $end]}]]
        }
    }
    return $misses
}

# Speed up a clock buffer of a capturing register or macro by one step
# The nearest buffer of its clock path that no earlier round sped up takes
# a faster threshold voltage, at most three buffers or gates up. On run
# bev-route-14 two paths from the feature input into the row buffer's SRAMs
# missed hold by up to 1.8 ps at FF, their data paths already all RVT, and
# the SRAMs' clock pins (clk) were not looked at; with the SRAM's clock
# buffer sped up, 0.5 ps was left, and the walk then stopped at its gate.
proc langur_capture_earlier {inst} {
    if {$inst eq {}} {
        return 0
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        set clock_iterm [$inst findITerm clk]
    }
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        return 0
    }
    foreach buffer [lrange [langur_clock_cells $clock_iterm] 0 2] {
        if {![dict exists $::langur_sped_up [$buffer getName]]} {
            set faster [langur_vt_master $buffer -1]
            if {$faster ne "NULL"} {
                dict set ::langur_sped_up [$buffer getName] 1
                puts "Clock driver for the hold miss at [$inst getName]"
                langur_swap $buffer $faster
                return 1
            }
        }
    }
    return 0
}
set ::langur_sped_up [dict create]

proc langur_swap {inst master} {
    puts "  [$inst getName]: [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr ::swapped
}

# Swap the cell of a list that keeps the most slack on the other side by
# one step, if it keeps at least the margin
proc langur_swap_one {cells step side keep} {
    set best {}
    foreach inst $cells {
        set master [langur_vt_master $inst $step]
        set slack [langur_output_slack $inst $side]
        if {$master eq "NULL" || $slack eq {} || $slack < $keep} {
            continue
        }
        if {$best eq {} || $slack > $best_slack} {
            set best $inst
            set best_master $master
            set best_slack $slack
        }
    }
    if {$best eq {}} {
        return 0
    }
    langur_swap $best $best_master
    return 1
}

source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl

# Speed up the clock drivers of late port registers and of slow clock pins,
# and slow down those of early port registers
# The first rebuilt partition's port registers came up to 0.8 ps over the
# 47.15 ps window at sign-off, and one with them missed hold by 0.5 ps; five
# clock pins saw 67.7 ps of slew at TT against 60. A faster threshold
# voltage on the driving clock buffer brings each of them in, and moves the
# other registers on that net a few picoseconds with it. The hold and setup
# rounds below see the new clocks.
# Each port register's clock is read as sign-off reads it, midway between its
# early and late latency, against the mean over the clock's registers at each
# loaded corner (the port budgets' at_mean_arrival, which the mode's
# constraints source). The change had read late arrivals against their own
# mean, and put the output collector's registers 85.7 ps late where sign-off
# read 52.7 (run bev-route-10); the state input's registers, which sign-off
# read up to 57.5 ps early, it did not look at.
read_sdc [lindex $::env(LANGUR_ECO_SDC) 0]
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::measure] eq ""} {
    error "the mode's constraints did not load the port budgets' clock arrival measure"
}

# Each port register's offset from its clock's mean, largest in size over
# the loaded corners, in ps: {instance_name offset}
proc langur_port_offsets {groups} {
    set offsets [dict create]
    dict for {clock_port members} $groups {
        set clock_name {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq $clock_port} {
                    set clock_name [get_name $clock]
                }
            }
        }
        lassign [::clock_arrival::measure $clock_name] name pins means
        # By the database's instance names, which keep their escapes
        set latency [dict create]
        dict for {pin corners} $pins {
            dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] $corners
        }
        foreach member $members {
            set inst [lindex $member 0]
            if {![dict exists $latency [$inst getName]]} {
                error "port register [$inst getName] has no clock latency on $clock_name"
            }
            set offset 0.0
            dict for {corner time} [dict get $latency [$inst getName]] {
                set here [expr {($time - [dict get $means $corner]) * 1e12}]
                if {abs($here) > abs($offset)} {
                    set offset $here
                }
            }
            dict set offsets [$inst getName] [list $inst $offset]
        }
    }
    return $offsets
}

# The clock buffers and gates from a register's leaf up to the root,
# nearest first
# The walk passes the clock gates: on run bev-route-12 a weight store
# register 48.8 ps after the mean at SS, against 47.15, had taken both
# buffers below its gate, and the gate and the repeaters above it had none.
proc langur_clock_cells {clock_iterm} {
    set path {}
    set net [$clock_iterm getNet]
    while {$net ne "NULL"} {
        lassign [langur_driver $net] kind driver
        if {$kind ne "iterm"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set input [$cell findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set input [$cell findITerm CLK]
        } else {
            break
        }
        lappend path $cell
        set net [$input getNet]
    }
    return $path
}
proc langur_clock_path {inst} {
    return [langur_clock_cells [$inst findITerm CLK]]
}

# Rounds: each port register still more than LANGUR_ECO_PORT_LATE_PS from
# the mean swaps the nearest buffer of its clock path that no round has
# swapped, one step faster if late and slower if early. A buffer that also
# clocks a register off the other way is left alone.
set port_groups [langur_port_register_groups $block]
set clock_swapped [dict create]
set window $::env(LANGUR_ECO_PORT_LATE_PS)
for {set round 0} {$round < $::env(LANGUR_ECO_PORT_ROUNDS)} {incr round} {
    set offsets [langur_port_offsets $port_groups]
    set wanted [dict create]
    set late 0
    set early 0
    set worst 0.0
    dict for {name entry} $offsets {
        lassign $entry inst offset
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) <= $window} {
            continue
        }
        set step [expr {$offset > 0 ? -1 : 1}]
        if {$step < 0} {incr late} else {incr early}
        foreach cell [langur_clock_path $inst] {
            if {[dict exists $clock_swapped [$cell getName]]} {
                continue
            }
            if {[dict exists $wanted $cell] && [lindex [dict get $wanted $cell] 0] != $step} {
                dict set wanted $cell [list 0 {}]
            } elseif {![dict exists $wanted $cell]} {
                dict set wanted $cell [list $step [format "port register %s %.1f ps %s" $name [expr {abs($offset)}] \
                    [expr {$step < 0 ? "late" : "early"}]]]
            }
            break
        }
    }
    puts [format "Port round %d: %d registers over %s ps late, %d early, worst %.1f ps" $round $late $window $early $worst]
    set changed 0
    dict for {cell entry} $wanted {
        lassign $entry step reason
        dict set clock_swapped [$cell getName] 1
        if {$step == 0} {
            continue
        }
        set master [langur_vt_master $cell $step]
        if {$master eq "NULL"} {
            continue
        }
        puts "Clock buffer for $reason"
        langur_swap $cell $master
        dict set ::langur_sped_up [$cell getName] 1
        incr changed
    }
    if {!$changed} {
        break
    }
}
set faster_drivers [dict create]
foreach inst [$block getInsts] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set slew [get_property [get_pins [langur_pin_name $inst CLK]] slew_max]
    if {[string is double -strict $slew] && $slew > $::env(LANGUR_ECO_CLOCK_SLEW_PS)} {
        lassign [langur_driver [$clock_iterm getNet]] kind driver
        if {$kind eq "iterm"} {
            dict set faster_drivers [$driver getInst] "clock pin [$inst getName] at [format %.1f $slew] ps"
            # The driver's own driver too, for a sharper input edge: on run
            # stripe-route-7 a leaf BUFx24 swapped to SLVT took its pins
            # from 60.5 to 60.2 ps at TT at sign-off, against 60.
            set input [[$driver getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lassign [langur_driver [$input getNet]] kind upstream
                if {$kind eq "iterm"} {
                    dict set faster_drivers [$upstream getInst] "input of [[$driver getInst] getName], for clock pin [$inst getName]"
                }
            }
        }
    }
}
# Speed up the drivers of slow data nets
# On run stripe-route-4 a BUFx10 on 134 loads of the line buffer read 320.8 ps
# of slew at FF at sign-off, against 320, where the flow's own estimate kept
# it under the repair margin. A driver whose loads see more than
# LANGUR_ECO_DATA_SLEW_PS at SS by this extraction takes a faster threshold
# voltage.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [langur_drives_clock $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set slew [get_property [get_pins [langur_pin_name [$load getInst] [[$load getMTerm] getName]]] slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $::env(LANGUR_ECO_DATA_SLEW_PS)} {
            dict set faster_drivers $inst "data net [[$iterm getNet] getName] at [format %.1f $worst] ps"
        }
    }
}

dict for {driver reason} $faster_drivers {
    set faster [langur_vt_master $driver -1]
    if {$faster ne "NULL"} {
        puts "Driver for $reason"
        dict set ::langur_sped_up [$driver getName] 1
        langur_swap $driver $faster
    }
}

foreach sdc $::env(LANGUR_ECO_SDC) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Hold misses
    for {set round 0} {$round < 6} {incr round} {
        set misses [langur_misses min]
        puts "[file tail $sdc], hold round $round: [llength $misses] misses"
        set changed 0
        foreach miss $misses {
            lassign $miss cells end
            if {[llength $cells] == 0} {
                continue
            }
            set start [lindex $cells 0]
            set start_master [[$start getMaster] getName]
            if {[regexp {_ASAP7_75t_(L|SL)$} $start_master]} {
                set slower [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} $start_master _ASAP7_75t_R]]
                if {$slower ne "NULL"} {
                    langur_swap $start $slower
                    incr changed
                    continue
                }
            }
            # With no data cell to slow, clock the capturing register earlier
            if {[langur_swap_one [lrange $cells 1 end] 1 max $setup_keep] || [langur_capture_earlier $end]} {
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }

    # Setup misses
    # A round speeds one cell a path. On run bev-route-17 a path from a
    # sequencer register behind two SRAM input delay cells took a swap in
    # each of six rounds and still missed by 10.4 ps at sign-off, so setup
    # has more rounds than hold.
    for {set round 0} {$round < 16} {incr round} {
        set misses [langur_misses max]
        puts "[file tail $sdc], setup round $round: [llength $misses] misses"
        set changed 0
        foreach miss $misses {
            if {[langur_swap_one [lindex $miss 0] -1 min $hold_keep]} {
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    report_worst_slack -min
    report_worst_slack -max
}
puts "Swapped $::swapped cells"

# Write the swaps for a clean session to apply
# Extraction leaves its RC network in this database, and the GDS streamed
# from a database written here lost nine M2 wires.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
foreach inst [$block getInsts] {
    if {[dict exists $::original_masters [$inst getName]] &&
        [dict get $::original_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
    }
}
close $swaps
