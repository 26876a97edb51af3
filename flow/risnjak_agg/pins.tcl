# Top pins from the floorplan data

source $::env(FLOORPLAN_DATA)

foreach pin $::fp_pins {
  lassign $pin name layer x y
  if {$layer eq "M7"} {
    set size {0.032 0.400}
  } else {
    set size {0.400 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
