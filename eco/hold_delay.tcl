# LIBRARIES AND LAYOUT
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HELD CELLS
# Every placed cell is locked while the new cells are legalized, so that only
# the new cells take sites, and placed again afterwards.
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set held [$inst getName] 1
  }
}

# LOAD PINS
# A flop input is delayed at its own pin. An output port is delayed ahead of
# its port buffer, which must stay the last cell before the port.
proc load_pin {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin ne ""} {
    return $pin
  }
  set port [get_ports -quiet $pattern]
  if {$port eq ""} {
    error "eco: no pin or port $name"
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
  set inst [get_cells -of_objects $driver]
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# ROOM FOR THE NEW CELLS
# The fill cells within 6 um of each load, in its row and the rows above and
# below, are taken out, so that the new cell finds free sites next to it.
set window [expr {round(6.0 * $dbu)}]
set row_window [expr {round(4.0 * $dbu)}]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}

proc clear_fill {x y} {
  global fill_rows window row_window
  set removed 0
  dict for {row insts} $fill_rows {
    if {abs($row - $y) > $row_window} continue
    set kept {}
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} {
        lappend kept $inst
        continue
      }
      puts "eco: removed [$inst getName]"
      odb::dbInst_destroy $inst
      incr removed
    }
    dict set fill_rows $row $kept
  }
  return $removed
}

# DELAY CELLS
global_route -start_incremental
set requests [open $::env(ECO_CELLS)]
set index 0
set touched {}
set removed 0
foreach line [split [read $requests] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name cell
  set pin [load_pin $name]
  set inst [get_full_name [get_cells -of_objects $pin]]
  set db_inst [$block findInst $inst]
  lassign [$db_inst getLocation] x y
  incr removed [clear_fill $x $y]
  set net [get_full_name [get_nets -of_objects $pin]]
  lappend touched $net
  set new [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
  puts "eco: added [get_full_name $new] $cell before [get_full_name $pin] on $net"
  incr index
}
close $requests
puts "eco: $index delay cells, $removed fill cells removed"

detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[string match "eco_hold_*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s at %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# FILL
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# ROUTING
# The nets that lost a load are routed again from scratch, together with the
# new ones.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
write_db $::env(ECO_RESULT)
