# Top pins from the floorplan data

source $::env(FLOORPLAN_DATA)

foreach pin $::fp_pins {
  lassign $pin name layer x y
  # The south pins reach 1.2 um into the die, so that the router can meet each on its own M7 track above
  # the slice, which blocks M6 right up to the edge.
  if {$layer eq "M7"} {
    set size {0.032 1.200}
  } else {
    set size {0.400 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
