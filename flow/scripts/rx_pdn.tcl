# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and TopMetal1 up; the TopMetal1 straps are the partition's supply pins. The
# Metal5 straps across the core follow the grid in rx_straps.tcl, because the grid
# builder stops on PDN-0179 with Metal1 and Metal5 in one grid, even when each joins
# TopMetal1 alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 21.8 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 across their upright Metal4 pins, with VDD low enough to meet VDD! and
# high enough to meet VDDARRAY!; the core's TopMetal1 straps pass over them and take
# these stripes
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
