# Timing view of a placed partition at one corner, and its abstract

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) -cell_name $::env(DESIGN_NAME) $::env(LIBERTY)
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
