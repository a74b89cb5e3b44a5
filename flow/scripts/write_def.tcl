# The placed layout as DEF, for the floorplan check and the pictures
write_def $::env(RESULTS_DIR)/3_place.def
