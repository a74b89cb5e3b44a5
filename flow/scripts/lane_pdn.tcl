# Partition grid: Metal1 rails, TopMetal1 straps as the supply pins, Metal5 straps over the SRAMs

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rails join TopMetal1 by via stacks where the straps cross them. The logic gets no Metal5 straps:
# running along the rails, a strap joined to them becomes a row of via stacks, a wall that no vertical
# wire on Metal2 or Metal4 can cross, and one joined to TopMetal1 alone leaves the rails under it with no
# layer above in the grid's order (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4 under the core grid's reach, so closer Metal5 straps
# cross them in a grid of their own.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
