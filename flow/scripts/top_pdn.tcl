# Top grid: Metal1 rails, TopMetal1 straps, TopMetal2 straps as the supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps are 4 um wide, under the 5 um above which the kit asks 5 um between lines that run
# side by side.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6

# The rows of the west margin, which hold the lane ports' buffers, lie under no strap of the column's
# pitch, so they get a pair of their own.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 2.0 -pitch 2000 -offset 1.0 -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 pins are joined from the TopMetal2 straps that cross them.
define_pdn_grid -name lanes -macro -cells {ttp_lane} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
