# Timing repair on the built tree

# Read the constraints again, because the port budgets count from the tree's
# mean arrival, which only exists once the tree is built. They name the
# register nearest the mean as the reference pin of every port delay when
# they are read, and OpenSTA can read them only once with those pins. With
# LANGUR_SDC_LATE the steps below, which move clock pins and gates, run on
# the constraints read before the tree, and the constraints are read just
# before timing repair, so that the reference stands at the mean of the
# final tree.
proc langur_read_port_budgets {} {
    set ::clock_tree_built 1
    read_sdc $::env(LANGUR_SDC)
    set_propagated_clock [all_clocks]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "Port budgets of [lindex [split $key ,] 0] from [lindex [split $key ,] 1]"
    }
}
set langur_sdc_late [expr {[info exists ::env(LANGUR_SDC_LATE)] && $::env(LANGUR_SDC_LATE)}]
if {$langur_sdc_late} {
    set_propagated_clock [all_clocks]
} else {
    langur_read_port_budgets
}

# Split the clock leaves that straddle a macro, and bring back the leaf
# buffers that stand across one from their registers
if {[info exists ::env(LANGUR_LEAF_SPAN_UM)]} {
    source $::env(LANGUR_ROOT)/flow/common/split_leaves.tcl
}

# Keep the large clock buffers apart, for the static drop, before any step
# that reads the tree's arrivals
if {[info exists ::env(LANGUR_SPREAD_CELLS)]} {
    source $::env(LANGUR_ROOT)/flow/common/spread_clock_buffers.tcl
    detailed_placement
}

# Repeat the long clock wires, before any step reads the tree's arrivals
if {[info exists ::env(LANGUR_CLOCK_WIRE_UM)]} {
    source $::env(LANGUR_ROOT)/flow/common/clock_repeaters.tcl
    detailed_placement
}

# Clock the top's port units' gates earlier
if {[info exists ::env(LANGUR_PORT_GATE_SHIFTS)]} {
    source $::env(LANGUR_ROOT)/flow/langur_bev/port_gates.tcl
}

# Hang the SRAM clock pins, which pre_cts.tcl took off, on the built tree
if {[info exists ::langur_sram_clocks] && [llength $::langur_sram_clocks] > 0} {
    source $::env(LANGUR_ROOT)/flow/common/sram_clocks.tcl
}

# Hang the root gates' enable registers between their gates and their inputs
if {[info exists ::langur_enable_clocks] && [llength $::langur_enable_clocks] > 0} {
    source $::env(LANGUR_ROOT)/flow/common/enable_clocks.tcl
}

# Offset the partitions' clocks at the top
if {[info exists ::env(LANGUR_PARTITION_CLOCKS_TCL)]} {
    source $::env(LANGUR_PARTITION_CLOCKS_TCL)
}

# Split again the leaves that the enable registers and SRAM clock pins
# joined: on run bev-route-3 the root gates' enable registers hung on a leaf
# whose buffer stood 130 um away
if {[info exists ::env(LANGUR_LEAF_SPLIT_LATE)] && $::env(LANGUR_LEAF_SPLIT_LATE)} {
    source $::env(LANGUR_ROOT)/flow/common/split_leaves.tcl
    if {[info exists ::env(LANGUR_CLOCK_WIRE_UM)]} {
        source $::env(LANGUR_ROOT)/flow/common/clock_repeaters.tcl
        detailed_placement
    }
}

# Move the port registers that the tree clocks far after the mean
if {[info exists ::env(LANGUR_PORT_LATE_PS)]} {
    source $::env(LANGUR_ROOT)/flow/langur_bev/late_port_registers.tcl
    if {$late_moved > 0} {
        repair_design_helper
    }
}

# Bring the port registers near their mean clock arrival
if {$::env(LANGUR_PORT_CLOCKS)} {
    source $::env(LANGUR_ROOT)/flow/common/port_clocks.tcl
}

# Check the SRAM leads at the pins, once the port registers have moved
if {[info exists ::langur_sram_clocks] && [llength $::langur_sram_clocks] > 0
    && [info exists ::env(LANGUR_SRAM_PIN_LEAD_PS)]} {
    source $::env(LANGUR_ROOT)/flow/common/sram_leads.tcl
}

# Repair setup and hold, then legalize
# LANGUR_HOLD_DELAY_CELLS frees delay cells for the hold repair, which the
# platform bars with every other *xp* cell: HB4xp67 gives 34 ps at FF for
# 0.102 um2, BUFx2 13 ps for 0.073 um2.
if {[info exists ::env(LANGUR_HOLD_DELAY_CELLS)]} {
    foreach pattern $::env(LANGUR_HOLD_DELAY_CELLS) {
        unset_dont_use [get_lib_cells */$pattern]
    }
}
if {$langur_sdc_late} {
    langur_read_port_budgets
}
estimate_parasitics -placement
# The top's hold repair needs more buffers than the default share allows,
# since its branches are balanced against the partitions' insertion.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
