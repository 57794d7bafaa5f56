source [file dirname [info script]]/clock_domains.tcl

set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set site_width 0.48
set row_height 3.78

# CLOCK ROOTS
# Each root mux and its gate sit a few rows above their clock port at the
# south centre, right under the channel.
set y [expr {$core_y0 + 2 * $row_height}]
dict for {port mux} [clock_roots] {
  set gate ""
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
    }
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set x [expr {$core_x0 + round(($port_x - 8.0 - $core_x0) / $site_width) * $site_width}]
  place_inst -name [$mux getName] -location [list $x $y] -status FIRM
  place_inst -name [$gate getName] -location [list [expr {$x + 14 * $site_width}] $y] -status FIRM
  puts [format "clock roots: %s at %.2f %.2f" $port $x $y]
}
