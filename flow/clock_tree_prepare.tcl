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
