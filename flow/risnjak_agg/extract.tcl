# Parasitics of a routed DEF, extracted as the sign-off command extracts them

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
