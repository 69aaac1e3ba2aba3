# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# Straps repeat every 5.4 um (20 rows) over the tile. Across the centre, where
# the register file and switch draw most of the current, a second set at half
# a pitch offset halves the pitch to 2.7 um, in a band of M5 columns and a band
# of M6 rows. The M6 straps are the tile's supply pins, for the top's M7.
set core [[ord::get_db_block] getCoreArea]
set core_side [ord::dbu_to_microns [$core dx]]
set pitch 5.4
set centre_side [expr {$::env(TILE_CENTRE_SHARE) * $core_side}]
set centre_offset [expr {($core_side - $centre_side) / 2}]
set centre_straps [expr {int($centre_side / $pitch)}]
set centre_start [expr {$pitch * ceil($centre_offset / $pitch) + $pitch / 2}]

define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $pitch -offset {0.300}
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $pitch \
    -offset [expr {$centre_start + 0.300}] -number_of_straps $centre_straps
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch $pitch -offset {0.513}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch $pitch \
    -offset [expr {$centre_start + 0.513}] -number_of_straps $centre_straps
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
