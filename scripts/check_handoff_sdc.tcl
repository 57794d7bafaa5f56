set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES
# The corner's libraries, which the Makefile gives in VIEW_SLOW_LIBS,
# VIEW_TYP_LIBS or VIEW_FAST_LIBS.
foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
  read_liberty $lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
# The SPEF is read after the constraints, so that it reaches the port loads.
read_verilog $::env(NETLIST)
link_design dab_demod
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Recovery, removal and clock-gating checks count into setup and hold, as in
# the sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that only a set_max_delay from an
# asynchronous port bounds, which have a slack, and input bits that nothing
# loads (s_axi_wdata[31:16], for one), which start no path.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set unloaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {[string match "Warning:*" $name] || $name eq ""} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set port [get_ports -quiet $pattern]
  if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_fanout -from $port -flat]] == 1} {
    incr unloaded
    continue
  }
  set pin [expr {$port ne "" ? $port : [get_pins -quiet $pattern]}]
  if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
    incr unconstrained
    puts "handoff: unconstrained endpoint $name"
  }
}
puts "handoff: $unloaded input bits without a load"

# ENDPOINTS
# Each endpoint takes its worst slack over the path groups that end there, as
# in the sign-off. Every timed endpoint goes to ENDPOINTS, so that the
# comparison can find any of the sign-off's worst ones, and the worst 100 of
# each side go to the log.
set endpoints [open $::env(ENDPOINTS) w]
foreach side {max min} check {setup hold} {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set ranked [lsort -real -index 1 [lsort -index 0 [lmap {pin slack} $slacks { list $pin $slack }]]]
  foreach item $ranked {
    puts $endpoints [format "%s\t%.6f\t%s" $check [lindex $item 1] [lindex $item 0]]
  }
  foreach item [lrange $ranked 0 99] {
    puts [format "handoff: endpoint %s %s %s %s %.6f %s" $::env(FORM) $mode $corner $check [lindex $item 1] [lindex $item 0]]
  }
  puts [format "handoff: %s %s %s %s endpoints %d" $::env(FORM) $mode $corner $check [llength $ranked]]
}
close $endpoints

puts [format "handoff: %s %s %s endpoints with negative setup %d, hold %d" $::env(FORM) $mode $corner \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts [format "handoff: %s %s %s setup %.6f hold %.6f unconstrained %d" $::env(FORM) $mode $corner \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}] $unconstrained]
