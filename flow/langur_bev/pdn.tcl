# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rows, die straps and bump straps
# Each rail's M8 and M9 straps lie under its own 50 um bump grid: VDD bumps
# at x = 17.566 + 50i, y = 41.97 + 50j, VSS bumps 25 um further in both
# directions. The cut pitches keep the stacked vias to the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 \
    -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 16.97 \
    -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 17.566 \
    -starts_with POWER -extend_to_boundary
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
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
