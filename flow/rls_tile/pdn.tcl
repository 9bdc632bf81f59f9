# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# one uniform grid over the whole tile, block pins on the M6 straps
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# followpin rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# M6 repeats every 5.4 um so that the top's M8 pitch of 10.8 um lands on a strap of each net. The
# core is 22.2 M5 pitches wide, so the M5 pairs start 0.3 um in, and the 23rd pair feeds the east
# edge, which would otherwise hang 4.7 um past the last strap on the rails alone.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
