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

# M5 straps take the spine's rails up and end at the slices' edges, a pair to each M7 pair. At twice
# that density their via stacks down to M2 took enough M4 tracks that global routing overflowed the
# spine by up to 2 tracks on 1,089 edges.
lassign $::fp_m7 m7_width m7_spacing m7_pitch m7_offset
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing [expr {$m7_pitch / 2 - 0.122}] -pitch $m7_pitch \
  -offset [expr {$m7_offset + 0.2}]

# Six M6 pairs in the spine take about 6% of its M6 tracks, which the buses need.
lassign $::fp_spine spine_x0 spine_y0 spine_x1 spine_y1
set m6_pitch [expr {($spine_y1 - $spine_y0) / 6.0}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch \
  -offset [expr {$spine_y0 + $m6_pitch / 4}]

add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# A pair on either side of each slice's centre line, drawn as a pair: the grid generator drops a
# strap that stands this close to one of the other net from another call.
foreach strap $::fp_m7_centre {
  lassign $strap net offset
  if {$net ne "VDD"} { continue }
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.072 -pitch [expr {2 * $m7_pitch}] \
    -offset $offset -number_of_straps 1 -starts_with POWER
}

# M8: a strap over each pair of slice supply pins, VDD and VSS there in turn (VDD VSS VSS VDD), and one
# of the other net 2.7 um away. With VDD over every pair the VSS drop was the worse by 1.7 mV.
lassign $::fp_m8 m8_width m8_spacing m8_pitch m8_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch [expr {2 * $m8_pitch}] \
  -offset $m8_offset -nets {VDD VSS VSS VDD}

# M9: fingers of both nets in turn; each bump's pad lands on those of its net under it
lassign $::fp_m9 m9_width m9_spacing m9_pitch m9_offset m9_pairs
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -number_of_straps $m9_pairs -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the least pitch that keeps their spacing, 28 to a crossing of an M7 strap and a slice pin.
# The default V8 arrays break the deck's cut spacing above M7. At a 0.3 um pitch (about 40 cuts to a
# crossing) the M8 to M9 cuts still cost 0.4 to 0.8 mV of the worst drop, which a 0.2 um pitch (twice the cuts)
# gives back, the cuts then 0.16 um apart against the deck's 57 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.2 0.2}

# Slices: the M7 straps drop onto their M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells agg_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
