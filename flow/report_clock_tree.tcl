source [file dirname [info script]]/clock_domains.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
read_db $::env(STAGE).odb
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
}

# CONSTRAINTS AND PARASITICS
# Timing sees extracted routes only once they are read back as SPEF.
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# INSERTION BY DOMAIN
# Late rising arrival at every register clock pin behind each root, whichever
# clock reaches it in this mode.
set all_times {}
dict for {domain registers} [clock_domains] {
  set times {}
  foreach inst $registers {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
    if {$pin eq ""} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e10} {
      lappend times $time
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  lappend all_times {*}$times
  puts [format "clocks: %-7s %-4s %-7s registers %4d  mean %.3f  min %.3f  max %.3f  spread %.3f ns" \
    $::env(MODE) $corner $domain [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    $earliest $latest [expr {$latest - $earliest}]]
}
puts [format "clocks: %-7s %-4s all     registers %4d  min %.3f  max %.3f  spread %.3f ns" \
  $::env(MODE) $corner [llength $all_times] [tcl::mathfunc::min {*}$all_times] \
  [tcl::mathfunc::max {*}$all_times] [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]

# SRAM CLOCK PINS
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -quiet "[$inst getName]/A_CLK"]
  puts [format "clocks: %-7s %-4s %s/A_CLK %.3f ns" $::env(MODE) $corner [$inst getName] [get_property $pin arrival_max_rise]]
}

# SLACK
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
