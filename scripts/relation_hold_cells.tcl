set corner $::env(CORNER)

# DESIGN
# A routed stage of the flow, its routes extracted again, on the cell revision
# that the Makefile gives in VIEW_SLOW_LIBS or VIEW_FAST_LIBS.
foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE).odb
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
source flow/parasitics.tcl
load_parasitics $platform extracted
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD CELLS BY CLOCK PAIR
# Each cell that hold repair inserted is counted once, under the launch and
# capture clock of the worst hold path through its output. A cell on no path
# that the functional constraints time goes under "untimed".
set counts [dict create]
set total 0
foreach cell [get_cells hold*] {
  incr total
  set paths [find_timing_paths -through [get_pins [get_full_name $cell]/X] -path_delay min]
  if {![llength $paths]} {
    dict incr counts untimed
    continue
  }
  set path [lindex $paths 0]
  set pair {}
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $path $end]
    lappend pair [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  }
  dict incr counts [join $pair " to "]
}
if {!$total} {
  puts "holds: FAIL no hold cells in $::env(STAGE)"
  exit 1
}
foreach key [lsort [dict keys $counts]] {
  puts "holds: $corner $key [dict get $counts $key]"
}
puts "holds: $corner total $total"
