source [file dirname [info script]]/clock_domains.tcl
source [file dirname [info script]]/parasitics.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cells $platform/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
  set cells $::env(CELL_LIB_DIR)
}
read_db $::env(STAGE).odb
if {$corner eq "slow"} {
  read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
}

# CONSTRAINTS AND PARASITICS
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
load_parasitics $platform $::env(PARASITICS)

# CLOCK SINKS
# Late and early rising arrival at every register clock pin behind each root,
# whichever clock reaches it in this mode, and at the SRAM clock pins. A sink
# without a pin or an arrival is printed as such, so that the check fails on it.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc print_sink {domain name} {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq ""} {
    puts "sink: $::env(MODE) $::env(CORNER) $domain $name no pin"
    return {}
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e10 || abs($early) > 1e10} {
    puts "sink: $::env(MODE) $::env(CORNER) $domain $name no arrival"
    return {}
  }
  puts [format "sink: %s %s %s %s late %.3f early %.3f" $::env(MODE) $::env(CORNER) $domain $name $late $early]
  return [list $late $early]
}

# The domain of a macro clock pin, traced back through buffers, inverters and
# clock gates to its root.
set root_domain {}
dict for {domain mux} [clock_roots] {
  dict set root_domain [$mux getName] $domain
}

proc macro_domain {iterm root_domain} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[dict exists $root_domain [$inst getName]]} {
      return [dict get $root_domain [$inst getName]]
    }
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return none
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [macro_domain [$inst findITerm A_CLK] $root_domain] "[$inst getName]/A_CLK"
  }
}

set register_times {}
dict for {domain registers} [clock_domains] {
  set late {}
  set early {}
  set missing 0
  foreach inst $registers {
    set times [print_sink $domain "[$inst getName]/CLK"]
    if {$times eq ""} {
      incr missing
      continue
    }
    lappend late [lindex $times 0]
    lappend early [lindex $times 1]
  }
  lappend register_times {*}$late
  set macro_pins [expr {[dict exists $macros $domain] ? [dict get $macros $domain] : {}}]
  foreach name $macro_pins {
    set times [print_sink $domain $name]
    if {$times eq ""} {
      incr missing
      continue
    }
    lappend late [lindex $times 0]
    lappend early [lindex $times 1]
  }
  set counts [format "clocks: %-7s %-4s %-7s registers %4d  macros %d  missing %d" \
    $::env(MODE) $corner $domain [llength $registers] [llength $macro_pins] $missing]
  if {![llength $late]} {
    puts $counts
    continue
  }
  puts [format "%s  mean %.3f  late %.3f to %.3f  early %.3f to %.3f ns" $counts \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
if {[dict exists $macros none]} {
  foreach name [dict get $macros none] {
    print_sink none $name
  }
}
puts [format "clocks: %-7s %-4s all     registers %4d  min %.3f  max %.3f  spread %.3f ns" \
  $::env(MODE) $corner [llength $register_times] [tcl::mathfunc::min {*}$register_times] \
  [tcl::mathfunc::max {*}$register_times] [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]

# CLOCK GATES
# Every clock gate behind a root, with its level (the root gate is 0), the
# late and early rising arrival at its clock pin, the registers and SRAM
# clock pins that it clocks through buffers alone with their spread of late
# arrival, the gates right behind it, and the setup slack of its enable. Each
# of those sinks is printed again with the gate's name, so that the check can
# hold the domain's figures to every gate's sinks.
proc gate_sinks {inst} {
  set sinks {}
  set gates {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_clock_gate $load]} {
        if {$pin eq "CLK"} {
          lappend gates $load
        }
      } elseif {[is_register $load] && $pin eq "CLK" || [[$load getMaster] isBlock]} {
        lappend sinks "[$load getName]/$pin"
      } elseif {[is_buffer $load]} {
        lappend pending {*}[output_nets $load]
      }
    }
  }
  list $sinks $gates
}

proc print_gate {domain inst level} {
  set name [$inst getName]
  lassign [gate_sinks $inst] sinks gates
  set clock [get_pins [escaped "$name/CLK"]]
  set late [get_property $clock arrival_max_rise]
  set early [get_property $clock arrival_min_rise]
  set enable [get_property [get_pins [escaped "$name/GATE"]] slack_max]
  set enable [expr {$enable eq "" || abs($enable) > 1e10 ? "none" : [format %.3f $enable]}]
  set times {}
  foreach sink $sinks {
    set pin [get_pins -quiet [escaped $sink]]
    set time [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {$time eq "" || abs($time) > 1e10} {
      puts "gate sink: $::env(MODE) $::env(CORNER) $domain $name $sink none"
      continue
    }
    lappend times $time
    puts [format "gate sink: %s %s %s %s %s %.3f" $::env(MODE) $::env(CORNER) $domain $name $sink $time]
  }
  if {$late eq "" || abs($late) > 1e10 || ![llength $times]} {
    puts "gate: $::env(MODE) $::env(CORNER) $domain $name level $level no arrival"
  } else {
    puts [format "gate: %s %s %s %s level %d clock late %.3f early %.3f sinks %d gates %d late %.3f to %.3f spread %.3f enable %s" \
      $::env(MODE) $::env(CORNER) $domain $name $level $late $early [llength $sinks] [llength $gates] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $enable]
  }
  foreach gate $gates {
    print_gate $domain $gate [expr {$level + 1}]
  }
}

dict for {domain mux} [clock_roots] {
  set pending [list [[$mux findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_clock_gate $load] && [[$iterm getMTerm] getName] eq "CLK"} {
        print_gate $domain $load 0
      } elseif {[is_buffer $load]} {
        lappend pending {*}[output_nets $load]
      }
    }
  }
}

# GRAY POINTERS
# Each pointer bit at its synchronizer's first stage: the register that
# launches it, the data arrival with launch clock latency, and the clock
# arrival at that stage.
# Hold delay cells on a bit are looked through like buffers.
proc is_delay_cell {inst} {
  regexp {^sg13g2_dlygate4sd[0-9]_[0-9]+$} [[$inst getMaster] getName]
}

foreach {pointer synchronizer} {write_gray g_write_gray_sync read_gray g_read_gray_sync} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set stage [get_cells -quiet [escaped "u_cdc_fifo.$synchronizer\[$bit\].u_sync.meta*"]]
    if {[llength $stage] != 1} {
      puts "pointer: $::env(MODE) $corner $pointer $bit no stage"
      continue
    }
    set stage_name [get_full_name $stage]
    set data [get_pins [escaped "$stage_name/D"]]
    set clock [get_pins [escaped "$stage_name/CLK"]]
    set stage_inst [[ord::get_db_block] findInst $stage_name]
    set driver [driver_of [[$stage_inst findITerm D] getNet]]
    while {$driver ne "" && ([is_buffer [$driver getInst]] || [is_delay_cell [$driver getInst]])} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set source [expr {$driver eq "" ? "none" : [[$driver getInst] getName]}]
    puts [format "pointer: %s %s %s %d from %s data late %.3f early %.3f clock late %.3f early %.3f" \
      $::env(MODE) $corner $pointer $bit $source \
      [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}] \
      [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}] \
      [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise]]
  }
}

# SLACK
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
