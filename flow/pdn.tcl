source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal5 stays free for signals outside the macros, so the rails reach TopMetal1 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 straps cross the upright Metal4 supply pins of each SRAM and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_3_pdn
