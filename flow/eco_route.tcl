# The routing stage's layers and capacity, which the database does not keep
# (flow/config.mk and flow/global_route_layers.tcl).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Destroys the wires of the touched nets, routes them again within the open
# incremental global route, and fails unless the router leaves no violation
# and no antenna fault. Antenna faults cannot be mended here by diodes, which
# would be new cells.
proc route_touched_nets {touched reports} {
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: net [$net getName] with [llength [$net getITerms]] pins to route"
  }

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    error "detailed routing left $violations violations"
  }
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]
  if {$antenna_nets != 0} {
    error "$antenna_nets nets break the antenna rule"
  }
  puts "eco: [llength $touched] nets rerouted, 0 violations, 0 antenna nets"
}
