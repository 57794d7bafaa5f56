# LIBRARIES AND LAYOUT
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)

# CONSTRAINTS AND PARASITICS
# The sign-off's extraction of the start layout.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_MODE).sdc
read_spef $::env(ECO_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST SLACK
# Every endpoint under the margin, worst path first, and the worst slack of
# the session, so that a session that times nothing shows as such. Path
# slacks are in the library's unit (ns), the worst slack in seconds.
set delay $::env(ECO_DELAY)
set margin $::env(ECO_MARGIN)
set label "$::env(ECO_REVISION) $::env(ECO_MODE) $::env(ECO_CORNER) $delay"
set worst [sta::worst_slack_cmd $delay]
puts [format "eco: worst %s %.4f" $label [expr {$worst * 1e9}]]
set paths [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  puts [format "eco: endpoint %s %s %.4f" $label $pin [get_property $path slack]]
}
puts "eco: [llength $paths] endpoints under $margin ns in $label"

# CANDIDATE PINS
# The slack at each pin that the ECO may delay, or none where no path is
# timed through it.
if {[info exists ::env(ECO_PINS)]} {
  set candidates [open $::env(ECO_PINS)]
  foreach line [split [read $candidates] \n] {
    set name [lindex $line 0]
    if {$name eq ""} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
    }
    if {$object eq ""} {
      puts "eco: pin $label $name missing"
      continue
    }
    set slack [get_property $object slack_$delay]
    if {$slack eq "" || abs($slack) > 1e20} {
      puts "eco: pin $label $name untimed"
    } else {
      puts [format "eco: pin %s %s %.4f" $label $name $slack]
    }
  }
  close $candidates
}
