set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(TIE_FANOUT)

# SHARED TIE CELLS
# The stock floorplan gives every held pin a tie cell of its own, and
# placement then merges most of them again, so the outline was sized for
# tie cells that never reach the layout. Here each tie cell holds up to
# TIE_FANOUT pins of one level, in the same scope (an SRAM, or the module
# around a register), taken in name order so that the bits of a bus share.
# A tie on a net with a port keeps its net. A net never takes its cell's name,
# since a netlist may not name a wire and an instance alike.
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [$db findMaster $master_name]
  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  set scopes [dict create]
  foreach load $loads {
    lassign $load inst pin
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set scope $name
    } else {
      set scope [regsub {\.[^.]*$} $name ""]
    }
    dict lappend scopes $scope [list "$name/$pin" $inst $pin]
  }

  set added 0
  foreach scope [lsort [dict keys $scopes]] {
    set pins [lsort -dictionary -index 0 [dict get $scopes $scope]]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set tie [odb::dbInst_create $block $master "${master_name}_shared_$added"]
      set net [odb::dbNet_create $block "${master_name}_shared_net_$added"]
      [$tie findITerm $port] connect $net
      foreach entry [lrange $pins $first [expr {$first + $fanout - 1}]] {
        [[lindex $entry 1] findITerm [lindex $entry 2]] connect $net
      }
      incr added
    }
  }
  puts "tie cells: $master_name holds [llength $loads] pins with $added cells, where $removed were"
}
