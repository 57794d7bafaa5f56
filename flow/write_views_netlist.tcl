# HAND-OFF NETLIST
# Every instance of the routed layout but the fillers, which hold no device.
# The input antenna diodes stay in, so that the netlist names each pin that
# the extracted SPEF names and matches the devices of the GDS.
read_db $::env(LAYOUT_DB)

set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
if {$spacers eq ""} {
  error "views netlist: no filler master found"
}

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "views netlist: $diodes antenna diodes kept, fillers removed: $spacers"

write_verilog -remove_cells $spacers $::env(NETLIST)
