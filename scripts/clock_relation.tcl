set corner $::env(CORNER)
set least_skew 0.30

# DESIGN
# The corner's libraries, which the Makefile gives in VIEW_SLOW_LIBS,
# VIEW_TYP_LIBS or VIEW_FAST_LIBS. The design is either the hand-off netlist
# with its SPEF and constraints, or a stage of the flow with its routes
# extracted again and the functional constraints.
foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
if {[info exists ::env(STAGE)]} {
  read_db $::env(STAGE).odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source flow/parasitics.tcl
  load_parasitics $::env(FLOW_HOME)/platforms/ihp-sg13g2 extracted
  read_sdc constraints/func.sdc
} else {
  read_verilog $::env(NETLIST)
  link_design dab_demod
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]

proc worst_paths {} {
  set worst {}
  foreach {from to} {clk_cfg clk_dsp clk_dsp clk_cfg} {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
      if {[llength $paths] == 0} {
        puts "relation: FAIL no $delay path from $from to $to at $::corner"
        exit 1
      }
      set path [lindex $paths 0]
      dict set worst $from $delay [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# CLK_CFG AGAINST CLK_DSP
# Worst setup and hold slack of the paths between the two clocks, first as
# constrained, with the SoC's pin skew budgeted as inter-clock uncertainty,
# and then with the inter-clock uncertainty taken out, which leaves each
# clock's own uncertainty (0.05 ns for hold) in force. A skew between the pins
# moves the second slacks one for one, so in each direction the smaller of the
# two checks that the skew erodes bounds it. The constraints must carry the
# whole budget too, since the hand-off check compares slacks only where paths
# between the two clocks do not stand.
set budgeted [worst_paths]
unset_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_dsp] -setup -hold
unset_clock_uncertainty -from [get_clocks clk_dsp] -to [get_clocks clk_cfg] -setup -hold
set unbudgeted [worst_paths]
set failed 0
foreach {from to} {clk_cfg clk_dsp clk_dsp clk_cfg} {
  set slacks [lmap delay {max min} { lindex [dict get $budgeted $from $delay] 0 }]
  set budgets [lmap delay {max min} slack $slacks { expr {[lindex [dict get $unbudgeted $from $delay] 0] - $slack} }]
  puts [format "relation: %s %s to %s setup %.3f hold %.3f ns as constrained, budget %.3f and %.3f ns" \
    $corner $from $to {*}$slacks {*}$budgets]
  foreach check {setup hold} budget $budgets {
    if {$budget < $least_skew - 1e-4} {
      puts [format "relation: FAIL %s %s to %s %s budget %.3f ns, under %.2f ns" $corner $from $to $check $budget $least_skew]
      set failed 1
    }
  }
}

foreach side {lead lag} checks {{clk_cfg min clk_dsp max} {clk_dsp min clk_cfg max}} {
  set limit inf
  foreach {from delay} $checks {
    lassign [dict get $unbudgeted $from $delay] slack startpoint endpoint
    if {$slack < $limit} {
      set limit $slack
      set binding "[dict get {max setup min hold} $delay] $startpoint to $endpoint"
    }
  }
  puts [format "relation: %s clk_cfg may %s clk_dsp at the pins by %.3f ns (%s)" $corner $side $limit $binding]
  if {$limit < $least_skew} {
    puts [format "relation: FAIL %s clk_cfg may %s clk_dsp by less than %.2f ns" $corner $side $least_skew]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "relation: $corner limits met"
