# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# Straps repeat every 2.7 um (10 rows) on M5 and M6 over the whole tile. With
# twice that pitch outside the centre, the static drop under the link and
# schedule registers along the edges was over the tile's 0.4% share. The M6
# straps are the tile's supply pins, for the top's M7. M5 has twice as many
# straps, 1.35 um apart, because the via stacks down to the rails and the
# rails themselves gave most of the dynamic drop at the clock leaf buffers.
set pitch 2.7
set m5_pitch 1.35

define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $m5_pitch -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch $pitch -offset {0.513}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
