# Database to DEF, for the picture, the floorplan check and sign-off

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
