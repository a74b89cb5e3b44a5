# CI gate on a placed database, for one mode's constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set findings {}

# Constraints: a pattern that matches nothing only warns while the file is read, so the warnings are
# caught and counted.
with_output_to_variable read_log {read_sdc $::env(SDC)}
puts $read_log
foreach line [split $read_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend findings "constraint: [string trim $line]"
  }
}

# Unconstrained endpoints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set unconstrained [with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}]
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend findings "unconstrained endpoint: $pin"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid and apart from each other
set core [$block getCoreArea]
set grid [expr {$micron / 200}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend findings "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend findings "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend findings "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on a net, and each grid whole (cells are not yet on their rails after global
# placement, so the grid is checked without them)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend findings "supply net $net: $message"
  }
}

# Any finding fails the gate.
puts "ci checks of [file tail $::env(ODB)] under [file tail $::env(SDC)]: [llength $findings] findings"
foreach finding [lrange $findings 0 49] {
  puts "  $finding"
}
if {[llength $findings]} {
  exit 1
}
