# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rows, die straps and bump straps
# Each rail's M8 and M9 straps lie under its own 50 um bump grid, centred on
# the die for VDD and 25 um further in both directions for VSS, as
# flow/langur_bev/power_sources.tcl places the bumps. The cut pitches keep
# the stacked vias to the deck's spacing.
#
# On run bev-route-3, with one 1.6 um M8 and M9 strap a rail under each bump
# row and column and M7 at a 10.8 um pitch, the drop from the bumps was
# 2.49% on VDD and 3.19% on VSS against 1.8%, worst between the weight
# store's SRAMs at the spine centre, and it lay in every layer: on that
# layout, at 0.2 times the M8 and M9 resistance, at half the M7 resistance
# or at half the M5 and M6 resistance, VSS read 2.68% each time. Now each
# rail has three 2 um straps 6 um apart on M8 and on M9 (2 um is the layers'
# widest wire, and pdngen kept only every second strap of five 3.2 um
# apart), all under the 16 um pad, and M7 straps at 5.4 um. The same layout
# with this grid read 1.80% on VSS and 1.21% on VDD fed on the middle strap
# of each bump, and 1.65% and 1.12% fed on all three, as
# flow/langur_bev/power_sources.tcl now writes the feed points.
#
# Built so (run bev-route-4), the top read 1.85% on VSS and 1.93% on VDD,
# worst now inside the partitions, whose current reaches the top's M7 through
# their M6 supply pins: on that layout, half the M6 and V6 resistance gave
# 1.24% on VDD, half the M7 1.72%. M7 takes no wire wider than 0.544 um, so
# its straps stand at 2.7 um, which gives twice the M6 to M7 vias over the
# partitions: 1.64% on VSS and 1.35% on VDD on that layout. M7 carried 0.12%
# of the top's signal wire at global route.
#
# On run bev-route-14 the worst VSS drop (2.05% against 1.8%) lay on rails
# that took too few vias from M5:
# - The first row above each weight store SRAM had no via on VSS over the
#   SRAM's width, because the SRAM grid's halo of 2 um reached 5 nm into
#   that row's rail. The halo is now 1 um; rows stay 2 um from the SRAMs.
# - In the 8 um channel between two SRAMs at the spine centre, each rail
#   took one via stack a net, and the root's clock buffers at the channel's
#   edge drew their current 3.5 um along the 18 nm rail: half of the 13.5 mV
#   read there lay in the rail. M5 straps now stand at 2.7 um.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0 \
    -starts_with POWER -extend_to_boundary
set die [[ord::get_db_block] getDieArea]
set bump_x [expr {fmod([ord::dbu_to_microns [$die dx]] / 2, 50.0)}]
set bump_y [expr {fmod([ord::dbu_to_microns [$die dy]] / 2, 50.0)}]
set bump_straps [list \
    M8 VDD $bump_y M8 VSS [expr {fmod($bump_y + 25.0, 50.0)}] \
    M9 VDD $bump_x M9 VSS [expr {fmod($bump_x + 25.0, 50.0)}]]
foreach {layer net centre} $bump_straps {
    foreach shift {-6.0 0.0 6.0} {
        add_pdn_stripe -grid top -layer $layer -width 2.0 -pitch 50.0 -offset [expr {fmod($centre + $shift + 50.0, 50.0)}] \
            -nets $net -extend_to_boundary
    }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Stripe supply pins
# The stripes' M6 straps are their supply pins, joined by the M7 straps above.
define_pdn_grid -name stripes -voltage_domains CORE -macro -cells langur_stripe
add_pdn_connect -grid stripes -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
