# Synthesis of one level with the area of each module, from the variables of tools/synth.tcl

set top $::env(DESIGN_NAME)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Libraries and wire estimate, as for the layout
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_thread_count $::env(NUM_CORES)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module keeps its border for the report only: logic is still optimised over the borders, as in
# the flat netlist, and each cell is then put back into a module.
set_keep_hierarchy -all -across

# Design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

set gates [get_cells -hierarchical *u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT)

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/modules.txt
report_cell_usage -flat > $reports/cells.txt
write_netlist $reports/$top.v

# Each module's own cells, SRAMs and submodules, from the usage report
set module ""
set flat_area ""
set usage [open $reports/modules.txt]
while {[gets $usage line] >= 0} {
  if {$line eq "=== design hierarchy ==="} {
    set module hierarchy
  } elseif {$module eq "hierarchy"} {
    if {$flat_area eq ""} {
      regexp {^\s+\d+\s+([\d.]+)\s+cells$} $line -> flat_area
    }
  } elseif {[regexp {^=== (\S+) ===$} $line -> module]} {
    set own($module) 0.0
    set sequential($module) 0.0
    set macros($module) 0.0
    set children($module) {}
  } elseif {$module eq ""} {
  } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports bits submodules}} {
    lappend children($module) $child $count
  } elseif {[regexp {^\s+\d+\s+([\d.]+)\s+(RM_\S+)$} $line -> area]} {
    set macros($module) [expr {$macros($module) + $area}]
  } elseif {[regexp {^\s+\d+\s+([\d.]+)\s+cells$} $line -> area]} {
    set own($module) $area
  } elseif {[regexp {sequential elements: ([\d.]+)} $line -> area]} {
    set sequential($module) $area
  }
}
close $usage
if {![info exists own($top)]} {
  error "$reports/modules.txt has no section for $top"
}

# Totals of a module with everything below it: standard cells, registers, SRAMs
proc totals {module} {
  global own sequential macros children
  if {![info exists own($module)]} {
    error "modules.txt has no section for $module"
  }
  set cells [expr {$own($module) - $macros($module)}]
  set registers $sequential($module)
  set sram $macros($module)
  foreach {child count} $children($module) {
    lassign [totals $child] child_cells child_registers child_sram
    set cells [expr {$cells + $count * $child_cells}]
    set registers [expr {$registers + $count * $child_registers}]
    set sram [expr {$sram + $count * $child_sram}]
  }
  return [list $cells $registers $sram]
}

# The sum over the hierarchy must come back to the flat total.
lassign [totals $top] cells registers sram
if {$flat_area eq "" || abs($cells + $sram - $flat_area) > 1.0} {
  error "modules of $top sum to [expr {$cells + $sram}] um2, the design to '$flat_area'"
}

set table [open $reports/units.txt w]
puts $table [format "%-24s %12s %12s %12s" module "cells um2" "registers" "SRAM um2"]
set rest [list [expr {$own($top) - $macros($top)}] $sequential($top) $macros($top)]
foreach {child count} $children($top) {
  lassign [totals $child] child_cells child_registers child_sram
  if {$count > 1} {
    set child "$child x$count"
  }
  puts $table [format "%-24s %12.0f %12.0f %12.0f" $child [expr {$count * $child_cells}] \
    [expr {$count * $child_registers}] [expr {$count * $child_sram}]]
}
puts $table [format "%-24s %12.0f %12.0f %12.0f" "$top own cells" {*}$rest]
puts $table [format "%-24s %12.0f %12.0f %12.0f" total $cells $registers $sram]
close $table
