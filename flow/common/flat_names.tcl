# Flat names with a hierarchy divider

# The name's parts between unescaped '/'
proc langur_name_parts {name} {
    set parts {}
    foreach part [split [string map [list {\/} \x01] $name] /] {
        lappend parts [string map [list \x01 {\/}] $part]
    }
    return $parts
}

# Whether each '/' of a name leads through a module instance
proc langur_hierarchy_holds {block name} {
    set module [$block getTopModule]
    foreach part [lrange [langur_name_parts $name] 0 end-1] {
        set child [$module findModInst $part]
        if {$child eq "NULL"} {
            return 0
        }
        set module [$child getMaster]
    }
    return 1
}

# The name with the '/' after its last module instance replaced
proc langur_flat_name {block name} {
    set module [$block getTopModule]
    set parts [langur_name_parts $name]
    set kept {}
    foreach part [lrange $parts 0 end-1] {
        set child [$module findModInst $part]
        if {$child eq "NULL"} {
            break
        }
        lappend kept $part
        set module [$child getMaster]
    }
    set rest [join [lrange $parts [llength $kept] end] _]
    return [join [concat $kept [list $rest]] /]
}

# Rename the block's instances and nets whose names break the hierarchy
# Clock tree synthesis clones clock gates and their nets into the top module
# under names such as clone_1_u_weight_store/g_copy\[1\].u_data_gate/u_icg.
# The '/' in such a flat name is SPEF's divider, so a reader looks for an
# instance clone_1_u_weight_store that does not exist and leaves the object's
# parasitics out: the top's view sessions read no SPEF for 23 objects of
# run bev-route-16f. Each such '/' becomes '_'. An escaped '\/', as in the
# tree's clknet_0_u_register_port\/fail_clk, is part of a flat name and stays.
proc langur_fix_flat_names {block} {
    set count 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[llength [langur_name_parts $name]] < 2 || [langur_hierarchy_holds $block $name]} {
            continue
        }
        set new_name [langur_flat_name $block $name]
        if {![$object rename $new_name]} {
            error "cannot rename $name to $new_name"
        }
        puts "Renamed $name to $new_name"
        incr count
    }
    puts "Renamed $count objects whose names broke the hierarchy"
}
