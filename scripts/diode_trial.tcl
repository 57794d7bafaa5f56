set_thread_count 4
read_db $::env(STAGE).odb
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ports $::env(PORTS)

# DIODES
# Each diode goes beside the first gate of its input, as the coming layout
# change will place it, and is legalized with the rest.
remove_fillers
set nets {}
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  lappend nets $net
  set first ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set first [$iterm getInst]
      break
    }
  }
  set diode [odb::dbInst_create $block $diode_master "antenna_$port"]
  $diode setLocation {*}[$first getLocation]
  $diode setPlacementStatus PLACED
  puts "trial: diode for $port beside [$first getName]"
}
detailed_placement

# ROUTES
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
foreach port $ports net $nets {
  [[$block findInst "antenna_$port"] findITerm A] connect $net
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
