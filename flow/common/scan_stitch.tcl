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
        set clock_net [[$inst findITerm CLK] getNet]
        set clock_name [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        lappend flops [list $x $y $inst $clock_name]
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
# Flops are split by x into one column per chain. Within a column the flops
# of one gated clock stay together, because a hop between clock branches
# needs hold buffers for the branches' skew. The groups run south along the
# column by their mean height, every other group on the way south and the
# rest on the way back north, so a chain starts and ends near the north
# edge, where its ports are.
set by_x [lsort -integer -index 0 $flops]
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
for {set k 0} {$k < $chain_count} {incr k} {
    set column [lrange $by_x [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]

    # Group the column's flops by clock net
    array unset groups
    foreach entry $column {
        lappend groups([lindex $entry 3]) $entry
    }
    set ranked {}
    foreach clock_name [array names groups] {
        set total 0
        foreach entry $groups($clock_name) {
            incr total [lindex $entry 1]
        }
        lappend ranked [list [expr {$total / [llength $groups($clock_name)]}] $clock_name]
    }

    # Walk every other group south, then the rest back north
    set southward {}
    set northward {}
    set rank 0
    foreach pair [lsort -integer -decreasing -index 0 $ranked] {
        set members $groups([lindex $pair 1])
        if {$rank % 2 == 0} {
            set southward [concat $southward [lsort -integer -decreasing -index 1 $members]]
        } else {
            set northward [concat [lsort -integer -index 1 $members] $northward]
        }
        incr rank
    }
    set order [concat $southward $northward]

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
