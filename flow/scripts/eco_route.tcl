# Routes a metal-only patch's nets on a routed level, with every other net held exactly as it was
#
# The design is read from the DEF, since changing wires to special wiring on a database read from
# the .odb crashes the program. Every net that the patch leaves alone becomes special, with its own
# shapes as special wiring, so the router sees it as fixed metal and can neither move nor rip it up.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The patched nets, and the patch's pins on them
set changed [dict create]
set list [open $::env(NETS)]
while {[gets $list line] >= 0} {
  dict set changed [lindex $line 0] 1
}
close $list

set problems 0
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR patch instance $name not found"
    incr problems
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "ERROR patch pin $name/$pin: [[$inst getMaster] getName] has no pin $pin"
    incr problems
  } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    puts "ERROR patch pin $name/$pin is not on $net_name"
    incr problems
  }
}
close $patch
if {$problems > 0} {
  error "$problems patch pins do not read back as the patch gives them"
}

# A spare's output was left open, so other nets may run over it. Those with Via1 or Metal2 over the
# pin are let go and routed again, on the patch's layers, and listed.
set halo [expr {round($::env(ECO_PIN_HALO_UM) * [$block getDbUnitsPerMicron])}]
set outputs {}
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {![string match eco_* $net_name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend outputs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}

proc over_outputs {shape outputs} {
  if {![$shape isVia] && [[$shape getTechLayer] getName] ne "Metal2"} {
    return 0
  }
  foreach box $outputs {
    lassign $box x1 y1 x2 y2
    if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
      return 1
    }
  }
  return 0
}

# Hold every other net
set held 0
set held_nets {}
set released {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set blocking 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      lappend boxes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      if {[lsearch {Metal1 Metal2} [[$via getBottomLayer] getName]] >= 0 && [over_outputs $shape $outputs]} {
        set blocking 1
      }
    } else {
      lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[over_outputs $shape $outputs]} {
        set blocking 1
      }
    }
  }
  if {$blocking} {
    odb::dbWire_destroy $wire
    dict set changed [$net getName] 1
    lappend released [$net getName]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "held $held nets as special wiring; released [llength $released] over spare outputs: $released"
puts "routing [dict size $changed] nets on $::env(ECO_LAYERS)"
set out [open $::env(REPORTS)/eco_released.txt w]
puts $out [join $released "\n"]
close $out

# Route the patched nets
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antenna.log]
puts "antenna violations: $antennas"

# The held nets go back to plain nets without wiring, since only the patched nets' routes are taken
# from here and a special wire that isn't a whole path can't be written.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ROUTED_DEF)
