# Clock arrivals for the hand-off constraints of one mode at one corner.
#
# The port delays of the hand-off constraints count from a register near each
# clock's mean arrival, as the sign-off's port budgets do. The sign-off picks
# that register in OpenSTA with one corner loaded, and counts every register's
# active edge into the mean, falling-edge registers included and macros left
# out. This session loads the routed database and one corner in the same way
# and lets the project's constraints call the same procedure, so each corner's
# register is the sign-off's own. It then writes, for every register that
# a rising clock edge reaches upright, its early and late arrival, from which
# the constraints for every corner take one register for all of them.
#
# Inputs (environment): MODE, CORNER, LAYOUT_DB (the routed .odb), SPEF (the
# sign-off's extraction of that corner), VIEW_<CORNER>_LIBS, and ARRIVALS, the
# table written here. Its lines are
#   chosen  CLOCK  PIN
#   mean    CLOCK  NS
#   arrival CLOCK  PIN  EARLY_NS  LATE_NS
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}

# The constraints are read after the parasitics, and the parasitics once more
# after the constraints, since the port loads reach a net's reduced model only
# when its parasitics are read.
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

proc plain {name} {
  string map {\\ {}} $name
}

proc rise_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]
      || ![string is double -strict $late]} {
    return {}
  }
  list $early $late
}

set table [open $::env(ARRIVALS) w]
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if {$clock in $clocks} {
    error "$clock has two reference registers in constraints/$mode.sdc"
  }
  lappend clocks $clock
  set pin $::clock_arrival::chosen($key)
  if {[rise_arrival $clock $pin] eq ""} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  puts $table [join [list chosen $clock [plain [get_full_name $pin]]] \t]
  puts $table [join [list mean $clock [format %.6f [mean_clock_arrival $clock]]] \t]
}
if {![llength $clocks]} {
  error "constraints/$mode.sdc asks for no mean clock arrival"
}

foreach clock $clocks {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set times [rise_arrival $clock $pin]
    if {$times eq ""} continue
    puts $table [join [list arrival $clock [plain [get_full_name $pin]] {*}$times] \t]
    incr count
  }
  puts "arrivals: $mode $corner $clock $count registers"
}
close $table
puts "arrivals: wrote $::env(ARRIVALS)"
