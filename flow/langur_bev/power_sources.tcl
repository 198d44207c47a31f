# Bump feed points for the drop analysis

# Load the floorplan with its grid
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set output $::env(POWER_SOURCES)

# Bump grids
# Each rail has its own 50 um grid, centred on the die, with VSS 25 um from
# VDD in both directions. A pad is 16 um square and feeds the M9 strap under
# it along its whole width, so each bump gives five points 3.5 um apart.
set pitch 50.0
set pad 16.0
set first_x [expr {fmod($die_width / 2, $pitch)}]
set first_y [expr {fmod($die_height / 2, $pitch)}]
set grids [dict create \
    VDD [list $first_x $first_y] \
    VSS [list [expr {fmod($first_x + 25.0, $pitch)}] [expr {fmod($first_y + 25.0, $pitch)}]]]

# M9 strap shapes of a net, as {x_min y_min x_max y_max} in um
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    return $straps
}

# Write the feed points of every bump that lies wholly on the die
set file [open $output w]
dict for {net origin} $grids {
    lassign $origin x0 y0
    set straps [m9_straps $net]
    set points {}
    set bumps 0
    for {set x $x0} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
        if {$x - $pad / 2 < 0} continue
        set strap {}
        foreach box $straps {
            if {[lindex $box 0] - $pad / 2 <= $x && $x <= [lindex $box 2] + $pad / 2} {
                set strap $box
            }
        }
        if {![llength $strap]} {
            error "no $net M9 strap under the bump column at x = $x"
        }
        set strap_x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
        for {set y $y0} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
            if {$y - $pad / 2 < 0} continue
            incr bumps
            foreach offset {-7.0 -3.5 0.0 3.5 7.0} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
            }
        }
    }
    puts $file "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "$net: $bumps bumps, [llength $points] feed points"
}
close $file
puts "Wrote $output"
