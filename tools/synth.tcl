# Synthesis of one level, driven by the variables that tools/flow.mk exports

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

# Libraries: the slow corner, standard cells first, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_thread_count $::env(NUM_CORES)

# Cells left to later steps or never wanted: plain flops are swapped for scan flops after the
# floorplan, so scan flops, hold delays, clock gates, latches, tristates and fill stay out.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written so that signoff's register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

# Constraints, which may source signoff's helper
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# The clock gates of the wrapper stay where the RTL puts them, even where an enable turns out constant.
set gates [get_cells -hierarchical *u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The inner stages guide eqcheck from the RTL to this netlist, and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
write_netlist $netlist
