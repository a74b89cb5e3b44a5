# Parasitics of a routed level from its DEF, at nominal, by the kit's extraction rules

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
