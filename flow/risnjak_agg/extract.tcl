# Parasitics of a routed DEF, extracted as the sign-off command extracts them

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC settings give each via layer's, in
# kilohms a cut, and the sign-off extraction counts them: without them our extraction read a spine path
# 11.5 ps better than sign-off did.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance ([0-9.eE+-]+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias < 8} {
  error "expected the resistance of eight via layers in setRC.tcl, found $vias"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
