# Database of a patched level from its spliced DEF, as the final report stage reads it

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)
