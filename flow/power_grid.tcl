# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
# also form the block's supply pins. TopMetal2 is left to the SoC.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0

# The rails run parallel to the Metal5 straps and can only reach them through
# TopMetal1, so the rails join TopMetal1 by via stacks through Metal2 to
# Metal5, and Metal5 joins TopMetal1 where they cross. pdngen drops a stack
# wherever a Metal5 strap lies over it, which leaves that rail with no way up
# and fails the channel repair (PDN-0179). Each strap is therefore centred
# between two rails (the offset is to the strap's centre, 2.5 rows, and half
# the pitch is 5 rows), which also keeps it clear of the stacks' Metal5 pads.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45

# A stack as wide as the 4 um strap covers eight Metal2 and Metal4 tracks at
# every rail of its net, which overflowed the vertical routing under the
# straps in the crowded east pocket. Four cuts a stack leave half of them
# free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MEMORIES
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes.
# Denser Metal5 straps over each macro cross every one of them and reach the
# TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 18.9 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
