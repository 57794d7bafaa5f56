source [file dirname [info script]]/clock_tree_queries.tcl

# ROUTER SETTINGS
# Settings that only the router itself knows come from the tool include.
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which arrives
# well before the registers around them. Each SRAM clock pin therefore leaves
# its clock net here and is hung on a leaf of the register tree once the tree
# is built. The pin is remembered with the gate that drove it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_gate [$driver getInst]]} continue
    lappend ::sram_clock_pins [list $iterm $driver]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

# STRAY REGISTERS OF THE ROOT TREES
# A root gate's own tree that has few registers on one side of the middle row
# (one cluster, or one in ten of those on the other side) still needs a
# branch to them, and the tree builder took it round an end of the row. The
# FIFO memory and the FIFO's output register, drawn north of the row towards
# the landing registers, were such groups. Such registers move to the side of
# the rest, beside the nearest driver of their input logic there, together
# with the single-load gates that feed their D pin. Detailed placement then
# legalizes them before the tree is built.
proc row_side {inst row} {
  lassign [$inst getLocation] x y
  if {$y >= [$row yMax]} {
    return north
  }
  if {$y + [[$inst getMaster] getHeight] <= [$row yMin]} {
    return south
  }
  return row
}

proc input_cone {iterm row side} {
  set cone {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [load_pins $net]] != 1} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [row_side $inst $row] ne $side} continue
    lappend cone $inst
    lappend pending {*}[lmap input [$inst getITerms] { if {[$input isInputSignal]} { set input } else continue }]
  }
  return $cone
}

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*ce_ram2*} [$inst getName]]} {
    set middle_row [$inst getBBox]
  }
}
set cluster_size 8
set halo [ord::microns_to_dbu 20.0]   ;# macro halo
set stray_moves {}

dict for {domain gate} [root_gates] {
  set sides [dict create south {} north {}]
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {![is_register $inst]} continue
    set side [row_side $inst $middle_row]
    if {$side ne "row"} {
      dict lappend sides $side $inst
    }
  }
  puts "clock tree: $domain root tree has [llength [dict get $sides south]] registers south of the middle row and [llength [dict get $sides north]] north"
  foreach {from to} {north south south north} {
    set few [dict get $sides $from]
    set many [llength [dict get $sides $to]]
    if {![llength $few] || [llength $few] > max($cluster_size, $many / 10) || $many <= [llength $few]} continue
    foreach register $few {
      set cone [input_cone [$register findITerm D] $middle_row $from]
      lassign [$register getLocation] x y
      set target ""
      set target_distance inf
      set inputs [list [$register findITerm D]]
      foreach inst $cone {
        lappend inputs {*}[lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      }
      foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getInst] in $cone || [row_side [$driver getInst] $middle_row] ne $to} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $target_distance} {
          set target [list $driver_x $driver_y]
          set target_distance $distance
        }
      }
      if {$target eq ""} {
        set target [list $x [expr {$to eq "south" ? [$middle_row yMin] - $halo : [$middle_row yMax] + $halo}]]
      }
      foreach inst [list $register {*}$cone] {
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
      }
      lappend stray_moves [list $domain $register [llength $cone] $x $y]
    }
  }
}
if {[llength $stray_moves]} {
  detailed_placement
}
foreach move $stray_moves {
  lassign $move domain register cone_size x y
  lassign [$register getLocation] new_x new_y
  puts [format "clock tree: %s register %s and %d input gates moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $domain [$register getName] $cone_size [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
}

# BAND GATES
# The datapath clock gate sits in the core band but also clocks about 190
# pipeline registers just south of the middle row, and the tree builder's
# upper branches then served both bands and crossed the row beside the
# channel. A gate below the roots whose registers lie on both sides of the
# row keeps the side with more of them, and a copy on the same clock, enable
# and test enable takes the others from the channel on their side. The root
# gates stay single, because the insertion balancing adds its delays after
# them.
set row_y [expr {([$middle_row yMin] + [$middle_row yMax]) / 2}]
set channel_x [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [ord::microns_to_dbu 40.0]
set root_nets [lmap mux [dict values [clock_roots]] { [[$mux findITerm X] getNet] getName }]

foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [[[$gate findITerm CLK] getNet] getName] in $root_nets} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sides [dict create south {} north {}]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$y < $row_y ? "south" : "north"}] $iterm
  }
  set south [dict get $sides south]
  set north [dict get $sides north]
  if {![llength $south] || ![llength $north]} continue
  if {[llength $south] < [llength $north]} {
    set side south
    set moved $south
    set y [expr {[$middle_row yMin] - $reach}]
  } else {
    set side north
    set moved $north
    set y [expr {[$middle_row yMax] + $reach}]
  }
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$side"]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gate getName]_${side}_gclk"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $channel_x $y
  $copy setPlacementStatus PLACED
  puts [format "clock tree: %s copied to the %s band for %d of %d registers" \
    [$gate getName] $side [llength $moved] [expr {[llength $south] + [llength $north]}]]
}
global_connect
