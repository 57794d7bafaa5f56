source [file dirname [info script]]/clock_domains.tcl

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

# BAND GATES
# The datapath clock gate sits in the core band but also clocks about 190
# pipeline registers just south of the middle row, and the tree builder's
# upper branches then served both bands and crossed the row beside the
# channel. A gate below the roots whose registers lie on both sides of the
# row keeps the side with more of them, and a copy on the same clock, enable
# and test enable takes the others from the channel on their side. The root
# gates stay single, because the insertion balancing adds its delays after
# them.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*ce_ram2*} [$inst getName]]} {
    set middle_row [$inst getBBox]
  }
}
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
