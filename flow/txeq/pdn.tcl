# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M8 and M9 have no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 2.268

# The M6 pairs keep 1 um clear of the lanes' edges (y = 4.32 and 123.12),
# where the router reaches the lanes' pins from M6.
# The lanes draw their current at the middle of their M5 strap pins
# (y = 63.72), and each crossing with our M6 has only two V5 cuts. A band of
# extra M6 pairs over the lanes' middle rows spreads that current over more
# crossings. Move both with the lanes.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 57.618 -number_of_straps 6

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# M9 is 0.4 ohm a square, so its straps are as wide as the pads allow. The
# chip's VDD pads sit at x = 7.14 + 40n and its VSS pads at 24.54 + 40n, and
# each pad lands on the inner edge of a 4 um strap with the 1 um wide-metal
# gap between the pair.
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 2.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart and the deck wants 45, and its V8 arrays
# fail the GDS check, so both connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions join the top's M6 straps from their M5 strap pins
define_pdn_grid -name lanes -macro -cells txeq_lane
add_pdn_connect -grid lanes -layers {M5 M6}

# Memories have horizontal M4 supply pins under their own M5 straps
# Their grid takes no halo, so that the M5 straps reach the rails of the
# rows just beside them.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
