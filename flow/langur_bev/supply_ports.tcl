# Top supply ports

# The top is fed from its bumps alone. pdngen makes a supply pin wherever a
# strap meets the die edge, and such pins would feed the drop analysis there
# as well, so they go. Each supply port then gets one fixed pin on its M9
# strap under the bump nearest the die centre: a supply port with no pin is
# placed by the pin placer as if it were a signal, on M4 at the die edge,
# where it reaches no strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 50.0]
set half_pad [ord::microns_to_dbu 0.8]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]

# Bump grids: VDD on a 50 um grid centred on the die, VSS 25 um off in both
# directions (flow/langur_bev/power_sources.tcl)
set offsets [dict create VDD 0 VSS [expr {$pitch / 2}]]

foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "no $net_name port"
    }
    set count 0
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
        incr count
    }
    puts "Removed $count $net_name edge pins"

    # The bump nearest the die centre
    set offset [dict get $offsets $net_name]
    set bump_x [expr {$centre_x + $offset}]
    set bump_y [expr {$centre_y + $offset}]

    # The net's M9 strap under it
    set strap {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $bump_x)}]
            if {[$box yMin] <= $bump_y && [$box yMax] >= $bump_y && ($strap eq {} || $distance < $best)} {
                set strap [list [$box xMin] [$box xMax]]
                set best $distance
            }
        }
    }
    if {$strap eq {}} {
        error "no $net_name M9 strap under its bump at [ord::dbu_to_microns $bump_x], [ord::dbu_to_microns $bump_y] um"
    }
    lassign $strap x_min x_max
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 $x_min [expr {$bump_y - $half_pad}] $x_max [expr {$bump_y + $half_pad}]
    $bpin setPlacementStatus FIRM
    $bterm setSpecial
    puts [format "%s pin on M9 at %.3f to %.3f um, %.3f um high" $net_name \
        [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $bump_y]]
}
