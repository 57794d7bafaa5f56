set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_lib sram_corner

# DESIGN
# The cell library that the sign-off reads (the flow platform's) and the
# kit's SRAM views.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_verilog $::env(NETLIST)
link_design dab_demod
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLK_CFG AGAINST CLK_DSP
# Worst setup and hold slack of the paths between the two synchronous clocks.
# A skew between their pins moves these slacks one for one, so the smallest
# of them bounds the skew the SoC may leave between the two pins.
foreach {from to} {clk_cfg clk_dsp clk_dsp clk_cfg} {
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "relation: FAIL no $delay path from $from to $to at $corner"
      exit 1
    }
    lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
  }
  puts "relation: $corner $from to $to setup [lindex $figures 0] hold [lindex $figures 1] ns"
}
