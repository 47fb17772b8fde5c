# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 straps cover every top-level row: the top column, the channels,
# the corridor and the margins. M7 runs over everything and meets the slices'
# M6 supply pins. M8 and M9 carry power only, as dense as their spacing
# allows: each bump feeds the grid through M9 alone, and sign-off reads M7 to
# M9 at about 0.4 ohm a square, so 1.6 um straps every 21.6 um dropped 1.8%
# on VDD and 3.2% on VSS with the slices unpowered. Vias above M6 take an
# explicit cut pitch, since the default arrays break the kit's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# SLICE GRID
# Only M7 straps over each slice, joined to its M6 supply pins, a net every
# 5.4 um. The drop analysis draws a slice's current from the middle of each M6
# pin, which then runs along the 0.288 um pin to the nearest M7 strap: at 10.8
# um that took about a third of the top's drop. The offset puts a VDD and a
# VSS strap 0.52 um either side of the slice's middle (52.353 um).
define_pdn_grid -name slice -macro -cells {tpf_slice} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.959
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.08 0.08}

# RING BANK GRID
define_pdn_grid -name ring -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}
