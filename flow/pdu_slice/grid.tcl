# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS
# M6 is the slice's top supply layer and its straps become the block's pins, which the
# top's M7 straps land on. The M5 straps stop in the free rows at the south and north
# edges, clear of the pins there.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
pdngen
