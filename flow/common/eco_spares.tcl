# Spare groups for later metal-only changes. A group goes to the centre of the registers in each square of
# SPARE_PITCH_UM, and more groups go where a register is still farther than SPARE_REACH_UM from one. Cells
# are created at their group's point and legalized later into free sites. Every input of a group, clock
# pins too, is on one tie cell of the group, and the outputs stay open.

set spare_kinds {
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx3_ASAP7_75t_R
  buf_a BUFx2_ASAP7_75t_R
  buf_b BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  sdff_a SDFHx1_ASAP7_75t_R
  sdff_b SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_pitch [expr {round($::env(SPARE_PITCH_UM) * $spare_dbu)}]
set spare_reach [expr {$::env(SPARE_REACH_UM) * $spare_dbu}]

# Functional registers
set registers {}
foreach inst [$spare_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One point per square, at the centre of its registers
set squares [dict create]
foreach point $registers {
  lassign $point x y
  set key [list [expr {$x / $spare_pitch}] [expr {$y / $spare_pitch}]]
  if {[dict exists $squares $key]} {
    lassign [dict get $squares $key] sum_x sum_y count
    dict set squares $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  } else {
    dict set squares $key [list $x $y 1]
  }
}
set spare_points {}
foreach key [lsort -dictionary [dict keys $squares]] {
  lassign [dict get $squares $key] sum_x sum_y count
  lappend spare_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Registers still out of reach get a group at the centre of their uncovered neighbours
proc spare_nearest {x y points} {
  set best 1e30
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set uncovered [lmap point $registers {
  lassign $point x y
  expr {[spare_nearest $x $y $spare_points] > $spare_reach ? $point : [continue]}
}]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] x0 y0
  set sum_x 0
  set sum_y 0
  set count 0
  foreach point $uncovered {
    lassign $point x y
    if {hypot($x - $x0, $y - $y0) <= $spare_reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lappend spare_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set uncovered [lmap point $uncovered {
    lassign $point x y
    expr {[spare_nearest $x $y [lrange $spare_points end end]] > $spare_reach ? $point : [continue]}
  }]
}

# Groups
set spare_cells {}
set group 0
foreach point $spare_points {
  lassign $point x y
  set prefix [format "spare_g%03d" $group]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_tie_low]
  $tie_net setSigType SIGNAL
  foreach {kind master_name} $spare_kinds {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend spare_cells $inst
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts "spares: [llength $registers] registers, [llength $spare_points] groups, [llength $spare_cells] cells"
