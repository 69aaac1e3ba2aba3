source [file join $::env(NX_ROOT) flow nx_cluster plan.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and strip straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0

# M7 pairs, two side by side
namespace eval plan {
  for {set pair 0} {$pair < $m7_pairs} {incr pair} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
      -offset [expr {$m7_offset + $pair * 2 * ($m7_width + $m7_spacing)}]
  }
}

# bump straps
# VDD and VSS pairs of 1.8 um straps, 1.0 um apart, so that a 16 um pad covers
# the three pairs under it. M8 and M9 may be 2 um wide at most. plan.tcl lays
# out the groups. Each group is one call with -number_of_straps, because
# pdngen left out some straps of each further call on the same layer.
namespace eval plan {
  foreach group $m8_groups {
    lassign $group bottom count
    add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
      -pitch $bump_strap_pitch -number_of_straps $count -offset $bottom -extend_to_boundary
  }
  foreach group $m9_groups {
    lassign $group west count
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
      -pitch $bump_strap_pitch -number_of_straps $count -offset $west -extend_to_boundary
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the rules allow, so both connects take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, through their M6 supply straps
# The core straps stop 0.3 um short of each tile. At the outline itself an M6
# strap end stood 70 nm from the tile's M6 obstruction and broke the spacing rule.
define_pdn_grid -name tiles -macro -cells nx_tile -voltage_domains CORE -grid_over_boundary -halo 0.3
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# schedule SRAMs, M5 and M6 down to their M4 supply pins
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

