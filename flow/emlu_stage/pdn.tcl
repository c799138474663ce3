# Power grid of emlu_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails under every row, M5 and M6 straps on a 5.4 um pitch, and the
# M6 straps as the block's supply pins for the top to reach from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs carry their supply on east-west M4 stripes, which the M6 straps
# run alongside and never cross. Their own M5 straps, twice as dense as the
# core's, cross the stripes and take the supply up to M6.
define_pdn_grid -name sram -macro -cells {fakeram_.*} -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
