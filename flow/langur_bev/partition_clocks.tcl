# Partition clock offset

# The top's tree is balanced against the partitions' insertion delay at the
# slow corner. Its delay buffers and gates speed up less at the fast corner
# than the partitions' own trees, so there the output collector's registers
# were clocked about 67 ps after the partition registers that feed them,
# and about 3,000 hold buffers stood on those paths. Each partition's clock
# pin therefore takes clock buffers until the worst fast-corner hold slack
# of its outputs and of its inputs are about equal, as long as the slow-
# corner setup of its outputs loses at most LANGUR_PARTITION_SETUP_LOSS_PS.
# That setup is read before repair, which buffered a -321 ps output path
# to +104 ps in a trial, so only its loss counts.
set block [ord::get_db_block]
source $::env(LANGUR_ROOT)/flow/common/tree_nets.tcl
set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set setup_loss $::env(LANGUR_PARTITION_SETUP_LOSS_PS)

proc langur_worst_slack {args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq {}} {
        error "no path for find_timing_paths $args"
    }
    return $worst
}

estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    # Functional pins only, since the scan paths are timed at 10 ns in shift
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || $pin eq "clk" || [string match scan_* $pin]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [langur_pin_name $inst $pin]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [langur_pin_name $inst $pin]
        }
    }
    set clock_iterm [$inst findITerm clk]
    lassign [$clock_iterm getAvgXY] ok x y

    for {set count 0} {$count <= 8} {incr count} {
        set hold_out [langur_worst_slack -through [get_pins $outputs] -path_delay min -corner fast]
        set hold_in [langur_worst_slack -to [get_pins $inputs] -path_delay min -corner fast]
        set setup_out [langur_worst_slack -through [get_pins $outputs] -path_delay max -corner slow]
        if {$count == 0} {
            set setup_start $setup_out
        }
        puts [format "Partition %s with %d clock buffers: fast hold %.1f ps out, %.1f ps in; slow setup %.1f ps out" \
            $name $count $hold_out $hold_in $setup_out]
        # Stop once another buffer would cross the two hold slacks or eat the setup
        if {$count == 8 || $hold_in - $hold_out < 30.0 || $setup_out < $setup_start - $setup_loss + 20.0} {
            break
        }
        set net [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $delay_master "partition_clock_delay_${name}_$count"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block "partition_clock_${name}_$count"]
        $delayed setSigType CLOCK
        $clock_iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $clock_iterm connect $delayed
        global_connect
        estimate_parasitics -placement
    }
}
