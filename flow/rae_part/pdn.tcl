# Power grid of rae_part: M1 and M2 rails, M4 and M5 straps, supply pins on M5

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The rails drop straight from the M5 straps, which are also the partition's supply pins for the
# top to reach from M6. The straps stand 2.7 um apart: at the timer's default activity (360 mW,
# several times the expected power) the placed partition read 8.0% of drop at 5.4 um, 5.6% with
# straps of twice the width and 3.7% at 2.7 um.
# The M4 straps run east-west along the core's north and south edges, where they close the M5
# straps into a ring; inside the core an M4 strap would lie parallel to the rails and cut the rail
# vias within about 0.7 um of it (pdngen reports the rows there as unrepairable channels).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072 0.072} \
  -core_offsets {0.084 0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M5 straps take two cuts a level, with their M3 and M4 landings on
# the routing tracks. With pdngen's default three-cut V2 array, the M3 landing was 90 nm wide and
# reached into the tracks on both sides, and 3,006 of the router's M3 spacing markers on the earlier
# one-pass route lay against such a landing.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2 -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMs
# Their supply pins are full-width M4 bars, reached by the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
