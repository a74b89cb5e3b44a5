# Picture of a placed DEF, drawn by OpenROAD's viewer
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 2000 $::env(PICTURE)
