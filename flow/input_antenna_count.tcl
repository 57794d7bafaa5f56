# INPUT ANTENNA COUNT
# Each input port's net must hold exactly one antenna cell.
set block [ord::get_db_block]
set ports 0
set misses {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  incr ports
  set diodes 0
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
  }
  if {$diodes != 1} {
    lappend misses "[$port getName]:$diodes"
  }
}
puts "input antennas: $ports input ports, [expr {$ports - [llength $misses]}] with exactly one diode"
if {$ports == 0 || [llength $misses]} {
  error "input antennas: [llength $misses] input ports without exactly one diode (port:count) [lrange $misses 0 9]"
}
