set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
# A routed layout with its own extraction, at the fast corner on the cell
# revision that the flow repairs with.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl
read_spef $::env(LAYOUT_SPEF)
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Brackets in an instance name are part of the name, those of a macro pin or
# a port are a bus index.
proc find_pin {name} {
  set name [string map {\\ {}} $name]
  set slash [string last / $name]
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  get_pins -quiet $inst/[string range $name [expr {$slash + 1}] end]
}

proc earliest {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set time [get_property $pin $property]
    if {$time ne "" && abs($time) < 1e10} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

# SLACK WITHOUT THE CHAIN
# Each endpoint's hold slack, and the delay of the hold cells in front of it
# (earliest arrival at the endpoint less that at the chain's first input).
# The difference is what the endpoint would keep without them, to within the
# change of load and wire that taking them out would make.
set endpoints [dict create]
set input [open $::env(ENDPOINTS)]
while {[gets $input line] >= 0} {
  lassign $line cell stage kind domain endpoint start
  dict set endpoints $endpoint [list $stage $kind $domain $start]
}
close $input
if {![dict size $endpoints]} {
  error "hold slack: no endpoints in $::env(ENDPOINTS)"
}

set missing 0
dict for {endpoint entry} $endpoints {
  lassign $entry stage kind domain start
  if {[string match PIN/* $endpoint]} {
    set end_pin [get_ports -quiet [string range $endpoint 4 end]]
  } else {
    set end_pin [find_pin $endpoint]
  }
  set start_pin [find_pin $start]
  if {$end_pin eq "" || $start_pin eq ""} {
    puts "hold slack: $endpoint no pin"
    incr missing
    continue
  }
  set slack [get_property $end_pin slack_min]
  set arrival_pin $end_pin
  if {[string match PIN/* $endpoint]} {
    set arrival_pin [get_pins -quiet -of_objects [get_nets [string range $endpoint 4 end]] -filter "direction == output"]
  }
  set end_time [earliest $arrival_pin]
  set start_time [earliest $start_pin]
  if {$slack eq "" || abs($slack) > 1e10 || $end_time eq "" || $start_time eq ""} {
    puts [format "slack: %s %s %s %s %s untimed" $::env(MODE) $stage $kind $domain $endpoint]
    continue
  }
  puts [format "slack: %s %s %s %s %s %.4f %.4f %.4f" $::env(MODE) $stage $kind $domain $endpoint \
    $slack [expr {$end_time - $start_time}] [expr {$slack - ($end_time - $start_time)}]]
}
if {$missing} {
  error "hold slack: $missing endpoints not found"
}
