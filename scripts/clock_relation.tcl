set corner $::env(CORNER)

# DESIGN
# The corner's libraries, which the Makefile gives in VIEW_SLOW_LIBS,
# VIEW_TYP_LIBS or VIEW_FAST_LIBS.
foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
  read_liberty $lib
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
