# Top cells in the spine only

source $::env(FLOORPLAN_DATA)

# Rows in the channels between slices are shorter than the tap spacing needs and carry no logic, so they
# go, with the taps and end caps that were placed in them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::fp_spine spine_x0 spine_y0 spine_x1 spine_y1
set low [expr {round($spine_y0 * $dbu)}]
set high [expr {round($spine_y1 * $dbu)}]

set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    continue
  }
  odb::dbRow_destroy $row
  incr removed_rows
}

set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts "channel rows: removed $removed_rows rows and $removed_cells taps outside the spine"
