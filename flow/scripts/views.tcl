# Timing view of a routed level at one corner, and its abstract

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The port budgets count from the clock arrival over the extracted wires, and the constraints' loads
# take effect once these are read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) -cell_name $::env(DESIGN_NAME) $::env(LIBERTY)
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
