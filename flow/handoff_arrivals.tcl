# One line a clock for the register the sign-off's procedure picks and its
# mean, then one a register that a rising edge reaches upright:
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
