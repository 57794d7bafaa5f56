# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and vertical TopMetal1 straps, which also form the block's
# supply pins; TopMetal2 is left to the SoC. The rails join the straps through
# via stacks. Horizontal Metal5 straps in the core would run parallel to the
# rails, which the channel repair of pdngen cannot handle (PDN-0179), so
# Metal5 carries supply only over the memories.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORIES
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes;
# horizontal Metal5 straps cross them and reach the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 18.9 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
