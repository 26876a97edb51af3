# Top power grid

source $::env(FLOORPLAN_DATA)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps take the spine's rails up and end at the slices' edges. The rails are thin, so the
# straps stand two to each M7 pitch (2.9 um).
lassign $::fp_m7 m7_width m7_spacing m7_pitch m7_offset
set m5_pitch [expr {$m7_pitch / 2}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2 - 0.122}] -pitch $m5_pitch \
  -offset [expr {$m7_offset + 0.2}]

# Six M6 pairs in the spine take about 6% of its M6 tracks, which the buses need.
lassign $::fp_spine spine_x0 spine_y0 spine_x1 spine_y1
set m6_pitch [expr {($spine_y1 - $spine_y0) / 6.0}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch \
  -offset [expr {$spine_y0 + $m6_pitch / 4}]

add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8: a dense mesh of pairs, VDD through the VDD bumps' rows and VSS half a pair pitch north.
lassign $::fp_m8 m8_width m8_spacing m8_pitch m8_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -starts_with POWER

# M9: under every bump column a bundle of VDD fingers to the west of its centre line and one of VSS
# fingers to the east.
lassign $::fp_m9 m9_width m9_pitch
foreach bundle $::fp_m9_bundles {
  lassign $bundle net offset count
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $offset \
    -spacing [expr {$m9_pitch - $m9_width}] -number_of_straps $count -nets $net \
    -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays break the via spacing rule, and the default V8 arrays the wire rules above M7.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps drop onto their M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells agg_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
