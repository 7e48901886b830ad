# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the supply over the die, M7 takes it down to the slices' M6 straps,
# and M5 and M6 straps feed the top's own rows. M5 also runs over the SRAMs, whose supply
# pins are on M4.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# The relays and the SRAM clock chains in the north port strip drew their current on M7 from
# the last M8 pair, some 15 um south of them, and sign-off read the top's worst static drop
# there. One more pair runs along the strip.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 514.4 -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between M6 and M7, and between M8 and M9, keep the cut spacing of the rule deck only
# at these cut pitches; the default arrays are too dense.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells pdu_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
