# Flat timing across the hierarchy

source [file join [file dirname [info script]] settings.tcl]

# Take the settings
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc [readable [setting FLAT_SDC] "constraints"]
set top_netlist [readable [setting FLAT_TOP_NETLIST] "top netlist"]
set stripe_netlist [readable [setting FLAT_STRIPE_NETLIST] "partition netlist"]
set instances [setting FLAT_INSTANCES "u_stripe0 u_stripe1 u_stripe2 u_stripe3"]
set path_count [setting FLAT_PATHS 10]
set library_dir [setting FLAT_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
set with_spef [expr {[setting FLAT_NO_SPEF 0] ne "1"}]
if {$with_spef} {
    set top_spef [readable [setting FLAT_TOP_SPEF] "top SPEF"]
    set stripe_spef [readable [setting FLAT_STRIPE_SPEF] "partition SPEF"]
}
if {![dict exists {slow SS fast FF} $corner]} {
    fail "corner $corner is neither slow nor fast"
}
set process [dict get {slow SS fast FF} $corner]
puts "Flat timing of langur_bev, corner $corner ($process), mode $mode"

# Read the cell and SRAM Liberty of the corner
set start [clock seconds]
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                        OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
                        SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
        read_liberty [readable $library_dir/asap7sc7p5t_$group "Liberty"]
    }
}

# The SRAMs have a typical view only, so it serves every corner.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty [readable $library_dir/$macro.lib "Liberty"]
}

# Link the top over the partition's netlist
read_verilog $stripe_netlist
read_verilog $top_netlist
if {[catch {link_design langur_bev} message]} {
    fail "langur_bev does not link: $message"
}

# Check the partition copies
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
        fail "instance $instance, a partition copy and SPEF path, is not in langur_bev"
    }
    if {[get_property $cell ref_name] ne "langur_stripe" || ![get_property $cell is_hierarchical]} {
        fail "instance $instance is not a linked langur_stripe"
    }
}

# Find cells without a timing model
# Physical cells (taps) have no pins in use and are left alone. Any other
# cell without Liberty would leave its paths untimed.
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[llength [get_nets -quiet -of_objects $pin]]} {
            lappend unmodelled "[get_full_name $cell] ([get_property $cell ref_name])"
            break
        }
    }
}
if {[llength $unmodelled]} {
    fail "[llength $unmodelled] connected cells have no Liberty, first [lindex $unmodelled 0]"
}
puts "linked in [expr {[clock seconds] - $start}] s: [llength [get_cells -hierarchical *]] cells and modules"

# Read the parasitics of both levels
if {$with_spef} {
    if {[catch {read_spef $top_spef} message]} {
        fail "top SPEF $top_spef: $message"
    }
    foreach instance $instances {
        if {[catch {read_spef -path $instance $stripe_spef} message]} {
            fail "partition SPEF $stripe_spef on $instance: $message"
        }
    }

    # Require every net to be annotated
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "parasitic annotation report not understood: [string range $annotation 0 200]"
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
        fail "$partial drivers have parasitics on only part of their net"
    }

    # A driver of a net without loads has nothing to annotate
    if {$unannotated > 0} {
        with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
        set missing {}
        set loadless {}
        foreach line [split $listing "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports -quiet $name]
            }
            if {![llength $pin]} {
                fail "unannotated driver $name not found"
            }
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"]
            if {[llength $loads]} {
                lappend missing $name
            } else {
                lappend loadless $name
            }
        }
        if {[llength $loadless]} {
            puts "[llength $loadless] unannotated drivers have no load, first [lindex $loadless 0]"
        }
        if {[llength $missing]} {
            fail "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
        }
    }
    puts "parasitics read for the top and [llength $instances] partitions, every driver annotated"
} else {
    puts "no SPEF read: nets have pin loads only"
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
}
set_propagated_clock [all_clocks]

# Time the registers behind clock gates held open
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind it unclocked in the shift mode. Sign-off times
# them, so this session holds such a gate's SE at 0 instead, which lets the
# clock through as the held 1 does.
set opened 0
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set test_enable [get_pins "[get_full_name $gate]/SE"]
    if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
        set_case_analysis 0 $test_enable
        incr opened
    }
}
puts "Clock gates held open by the mode: $opened"
puts "constraints $sdc read in [expr {[clock seconds] - $start}] s"

# Report slack and its total
proc figure {name value} {
    puts [format "FIGURE %s %.1f" $name $value]
}
# Judge the paths between registers and leave the port paths to sign-off
# The port budgets count from the mean clock arrival of the layout's
# registers. Flat, that mean takes in the partitions' 34,560 registers and
# lies about 32 ps later at SS than the mean that sign-off measures at the
# top over the partitions' views (runs stripe-route-13 and bev-route-14:
# 892 against 860 ps), so every input budget reads 32 ps tighter here and
# every output budget looser. Sign-off's port checks judge these paths; this
# session judges the paths between registers, the SRAMs and latches among
# them, and lists the port paths among the worst paths of the design below.
# (Path searches from or through the input ports, and false paths from
# them, made the session crash once parasitics were read.)
set registers [all_registers]
foreach {delay name} {max setup min hold} {
    set ends [find_timing_paths -from $registers -to $registers -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        fail "no $name path found between registers"
    }
    set worst [get_property [lindex $ends 0] slack]
    foreach end [lrange $ends 1 end] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    set total 0.0
    foreach end [find_timing_paths -from $registers -to $registers -path_delay $delay -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $end slack]}]
    }
    figure ${name}_wns_ps $worst
    figure ${name}_tns_ps $total
}

# Report the scan enable tree in the shift mode
# scan_en is free in this mode, so its path from the port to every SE pin
# must settle within the shift cycle.
if {$mode eq "shift"} {
    set port_loads [get_pins -quiet -of_objects [get_nets -quiet scan_en] -filter "direction==input"]
    if {![llength $port_loads]} {
        fail "the scan_en port drives no pin"
    }
    set port_arrival [get_property [lindex $port_loads 0] arrival_max_rise]
    set enable_pins [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    if {![llength $enable_pins]} {
        fail "no SE pins of scan flops found"
    }
    set worst_delay -1
    set worst_slew -1
    foreach pin $enable_pins {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
                fail "scan_en does not reach [get_full_name $pin]"
            }
            if {$arrival - $port_arrival > $worst_delay} {
                set worst_delay [expr {$arrival - $port_arrival}]
                set delay_pin [get_full_name $pin]
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set slew_pin [get_full_name $pin]
            }
        }
    }
    puts [format "scan_en reaches %d SE pins: latest %.1f ps after its port buffer at %s, worst slew %.1f ps at %s" \
        [llength $enable_pins] $worst_delay $delay_pin $worst_slew $slew_pin]
    figure scan_enable_pins [llength $enable_pins]
    figure scan_enable_delay_ps $worst_delay
    figure scan_enable_slew_ps $worst_slew
}

# Name the level that holds a pin or port
proc level_of {name} {
    global instances
    set first [lindex [split $name /] 0]
    if {$first in $instances} {
        return $first
    }
    return top
}

# Sort the partition pins by direction
set inputs {}
set outputs {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
puts "[llength $inputs] partition input pins and [llength $outputs] output pins"

# Report the worst paths that cross a partition boundary
# Every partition port is a register at the pins, so each crossing path runs
# from a register of one level to a register of another. A search frees the
# path ends of the one before it, so each is printed at once.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_fields 0 1 0 1 1 1 0 0

# Report the worst paths of the whole design, crossing or not
foreach {delay name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack \
                  -group_path_count $path_count -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no $name path found"
    }
    puts "Worst $name paths of the design"
    set port_worst {}
    foreach end $ends {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        set port [expr {[llength [get_ports -quiet $from]] || [llength [get_ports -quiet $to]]}]
        puts [format "  %8.1f ps  %-9s %s -> %-9s %s%s" [get_property $end slack] [level_of $from] $from [level_of $to] $to \
            [expr {$port ? "  (port path, judged by sign-off)" : ""}]]
        if {$port && $port_worst eq {}} {
            set port_worst [get_property $end slack]
        }
    }
    if {$port_worst ne {}} {
        figure port_${name}_wns_ps $port_worst
    } else {
        puts "No port path among the $path_count worst $name paths"
    }
    sta::report_path_ends [lrange $ends 0 0]
}

foreach {delay name} {max setup min hold} {
    foreach {pins direction} [list $inputs into $outputs out_of] {
        set ends [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
                      -group_path_count $path_count -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "No $name path runs $direction the partitions"
            continue
        }
        puts "Worst $name paths $direction the partitions"
        set worst 1e30
        foreach end $ends {
            set slack [get_property $end slack]
            set from [get_full_name [get_property $end startpoint]]
            set to [get_full_name [get_property $end endpoint]]
            puts [format "  %8.1f ps  %-9s %s -> %-9s %s" $slack [level_of $from] $from [level_of $to] $to]
            set worst [expr {min($worst, $slack)}]
        }
        figure crossing_${name}_${direction}_ps $worst

        # Show the worst one in full
        sta::report_path_ends [lrange $ends 0 0]
    }
}

# Measure the clock arrival at each register
# Arrivals are at the registers' clock pins, as late (max) and early (min)
# rise times, so they include the source latency and the tree of each level.
# A clock gate whose test enable is held at 1 passes no edge in this timer,
# so in the shift mode the registers behind such gates have no arrival.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {"clk" ni $clocks} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set level [level_of [get_full_name $pin]]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e20 || abs($early) > 1e20} {
        dict incr unclocked $level
        continue
    }
    dict lappend arrivals $level [list $early $late]
}
foreach level [concat top $instances] {
    figure unclocked_registers_$level [expr {[dict exists $unclocked $level] ? [dict get $unclocked $level] : 0}]
}
if {![dict exists $arrivals top]} {
    fail "no top register has a clk arrival"
}
puts "Clock arrival of clk at the registers, ps"
puts [format "  %-10s %7s %8s %8s %8s %8s" level flops early_min late_max mean spread]
set means {}
set overall_min 1e30
set overall_max -1e30
foreach level [concat top $instances] {
    if {![dict exists $arrivals $level]} {
        puts "  $level: no register has a clk arrival"
        continue
    }
    set samples [dict get $arrivals $level]
    set low 1e30
    set high -1e30
    set sum 0.0
    foreach sample $samples {
        lassign $sample early late
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [llength $samples]}]
    dict set means $level $mean
    set overall_min [expr {min($overall_min, $low)}]
    set overall_max [expr {max($overall_max, $high)}]
    puts [format "  %-10s %7d %8.1f %8.1f %8.1f %8.1f" $level [llength $samples] $low $high $mean [expr {$high - $low}]]
}

# Compare each partition's mean arrival with the top's
set widest 0.0
foreach instance $instances {
    if {![dict exists $means $instance]} {
        continue
    }
    set offset [expr {[dict get $means $instance] - [dict get $means top]}]
    figure clock_offset_${instance}_ps $offset
    set widest [expr {max($widest, abs($offset))}]
}
if {[dict size $means] == [llength $instances] + 1} {
    figure clock_offset_max_ps $widest
    figure clock_spread_ps [expr {$overall_max - $overall_min}]
}

puts "flat timing done in [expr {[clock seconds] - $start}] s"
