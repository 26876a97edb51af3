# Trial, not released: a spare buffer of the nearest group between the last buffer of the thinnest port path
# (s_axis_desc_tdata[7] to u_desc_ingest.port_data[7]) and its register
set register [$block findInst {u_desc_ingest.port_data[7]$_DFF_P_}]
lassign [centre $register] x y
set spare [spare_hookup buf_b [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {A net43955} eco_r1_2_desc7_trial]
reconnect [$register findITerm D] [$block findNet eco_r1_2_desc7_trial]
