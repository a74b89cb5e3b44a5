# Picture of a placed DEF: cells and macros, without the supply grid
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
