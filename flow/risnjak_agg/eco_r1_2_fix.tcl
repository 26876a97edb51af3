# Read data bits 1 and 8
#
# With bit 1 at 1, the copied cone's OA332x1 no longer sees a constant on its B inputs, so the path from the
# address decode's OR3x2 through B1 is timed, and it missed setup by 15.8 ps at SS. The OR3x2 drives 15
# cone inputs about 20 um away. It keeps bit 1's B1 and bit 8's A1, whose paths are timed, and a spare
# BUFx4 between them takes the other 13, which only reach registers through inputs held by constants or
# with room to spare.
set decode [$block findNet eco_r1_1_net_025547_]
set spare [spare_hookup buf_b 118.0 187.0 [list A [$decode getName]] eco_r1_2_decode_far]
set far [$block findNet eco_r1_2_decode_far]
foreach iterm [$decode getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && $name ni [list eco_r1_1__058562_ eco_r1_1__058619_ $spare]} {
    reconnect $iterm $far
  }
}
