# Scan chain stitching

set block [ord::get_db_block]

# Ports of chain k: scan_in[k] and scan_out[k]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports"
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chain_count chains"

# Drop a cell that drives nothing, and then its own drivers that drive nothing
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} {
            return
        }
        set inst [$driver getInst]
        set upstream "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Order each chain within its own column of the core
# Flops are split by x into one column per chain. A chain runs south along the
# west half of its column and back north along the east half, so it starts
# and ends near the north edge, where its ports are.
set by_x [lsort -integer -index 0 $flops]
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
for {set k 0} {$k < $chain_count} {incr k} {
    set column [lrange $by_x [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]] \
        [lsort -integer -index 1 [lrange $column $half end]]]

    # Join scan_in[k] to the first flop
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$k\]"]
        $in_port connect $previous_net
    }
    foreach iterm [$previous_net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                remove_dangling [$output getNet]
            }
        }
    }

    # Join each flop's QN to the next flop's SI
    foreach entry $order {
        set flop [lindex $entry 2]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }

    # Drive scan_out[k] from the last flop in place of its tie
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous_net
    remove_dangling $tie_net
    puts "Chain $k: [llength $order] flops"
}
