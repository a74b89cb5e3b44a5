# Layer and cut resistance of the technology LEF, ahead of the final database and extraction

# The estimates' set_layer_rc values stay in the database's technology, and the router's extraction takes
# its via resistance from there. With the platform's 2 ohms a cut in place of the LEF's 20, its nets had
# a sixth of the resistance that sign-off extracts, and so would any later extraction of this database.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

