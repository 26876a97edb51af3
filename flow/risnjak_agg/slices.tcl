# Slice placement: two rows of four about the spine, the upper row mirrored

source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_slice"} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "slice [$inst getName] has no index in its name"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != [llength $::fp_slices]} {
  error "found [dict size $slices] agg_slice instances, the floorplan has [llength $::fp_slices]"
}

foreach site $::fp_slices {
  lassign $site index orientation x y
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Check the result against the data, since a mirrored origin is easy to get wrong.
set dbu [$block getDbUnitsPerMicron]
foreach site $::fp_slices {
  lassign $site index orientation x y
  set inst [dict get $slices $index]
  set box [$inst getBBox]
  set got [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {abs([lindex $got 0] - $x) > 0.001 || abs([lindex $got 1] - $y) > 0.001 || [$inst getOrient] ne $orientation} {
    error "slice $index at $got [$inst getOrient], planned $x $y $orientation"
  }
}
