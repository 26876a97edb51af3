# Layout picture from a DEF, cells and signal wires without the supply mesh

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# At half a micron a pixel the cells are too small to be drawn, so the placement density map shows where
# the top's cells stand.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.5}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
