# INPUT ANTENNA DIODES
# The block's abstract carries no antenna figures, so the SoC's long wires into
# our input pins are never judged against the gates they reach here. Every
# input port gets one sg13g2_antennanp beside the load nearest its pin, the
# gate that the SoC's wire reaches first. An input that nothing reads gets its
# diode beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_y0 [[$block getCoreArea] yMin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $core_y0} {
    set first_row_orient [$row getOrient]
  }
}

set placed {}
set index 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set first ""
  set shortest inf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set first $inst
    }
  }

  set diode [odb::dbInst_create $block $diode_master input_antenna_$index]
  if {$diode eq "NULL"} {
    error "input antennas: input_antenna_$index is already placed"
  }
  [$diode findITerm A] connect $net
  if {$first eq ""} {
    $diode setOrient $first_row_orient
    $diode setLocation $pin_x $core_y0
  } else {
    $diode setOrient [$first getOrient]
    $diode setLocation [[$first getBBox] xMax] [[$first getBBox] yMin]
  }
  $diode setPlacementStatus PLACED
  lappend placed [list $diode $first $pin_x $pin_y [$port getName]]
  incr index
}
set_dont_touch [lmap entry $placed { [lindex $entry 0] getName }]

global_connect
detailed_placement
check_placement

# DISTANCE AFTER LEGALIZATION
set farthest 0
set farthest_name ""
foreach entry $placed {
  lassign $entry diode first pin_x pin_y port_name
  set box [$diode getBBox]
  if {$first eq ""} {
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
  } else {
    set gate_box [$first getBBox]
    set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name $port_name
  }
}
puts [format "input antennas: %d diodes placed, the farthest (on %s) %.2f um from its gate or pin" \
  [llength $placed] $farthest_name [ord::dbu_to_microns $farthest]]

source [file dirname [info script]]/input_antenna_count.tcl
