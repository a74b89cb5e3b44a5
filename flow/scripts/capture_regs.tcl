# SRAM read registers at the macros' pins

# Each SRAM output drives the D pins of its read registers with no logic between, and at 6.25 ns the
# clock-to-output leaves only the wire. Ahead of legalisation, each such register is put in the rows just
# above the macro's halo, right over its pin, one row up for each further register on that pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set top [[$macro getBBox] yMax]
  set first {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $top && ($first eq {} || $y < $first)} {
      set first $y
    }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set level 0
    foreach sink [[$pin getNet] getITerms] {
      set inst [$sink getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential] || [[$sink getMTerm] getName] ne "D"} {
        continue
      }
      set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
      $inst setLocation $left [expr {$first + $level * $height}]
      $inst setPlacementStatus PLACED
      incr level
      incr moved
    }
  }
}
utl::info FLW 918 "$moved SRAM read registers moved over their pins."
