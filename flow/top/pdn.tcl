# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they run at 10.8 um rather than 21.6 to spread the
# lanes' current before it enters M7. The M8 offset keeps a pair of straps over the
# row of meta SRAMs (y 196.56 to 202.56), so that these SRAMs reach M8 straight up.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch break the deck's spacing between M6 and M7 vias
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# Each lane draws its whole supply through the M7 straps over it, so these run at
# 5.4 um, twice the core grid's density. The top routes almost nothing on M7 over a
# lane. At an offset of 2.0 the last VDD strap ends on the end of the lane's M6 pins
# and gets no V6 cuts, so the offset is 1.0.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mlp_lane -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 1.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# Data SRAMs
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# Meta SRAMs
# The 6 um tall meta SRAMs have eight M4 rails a net, which the core grid's M5 straps
# cross only two or three times. Their own M5 straps every 1.08 um take the rails up,
# and their own M6 and M7 straps carry the current straight to the M8 pair above.
define_pdn_grid -name meta_srams -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2 2 2 2}
add_pdn_stripe -grid meta_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid meta_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid meta_srams -layer M7 -width 0.544 -spacing 0.512 -pitch 4.32 -offset 1.0
add_pdn_connect -grid meta_srams -layers {M4 M5}
add_pdn_connect -grid meta_srams -layers {M5 M6}
add_pdn_connect -grid meta_srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid meta_srams -layers {M7 M8}
