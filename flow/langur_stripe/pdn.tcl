# Stripe power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
# The M6 straps are the stripe's supply pins, which the top's M7 straps join.
define_pdn_grid -name stripe -voltage_domains CORE -pins M6
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stripe -layers {M1 M2}
add_pdn_connect -grid stripe -layers {M2 M5}
add_pdn_connect -grid stripe -layers {M5 M6}

# SRAM supply pins
# The SRAMs' M4 rails take vias from the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
