source [file dirname [info script]]/clock_domains.tcl

# DEINTERLEAVE ROM PADDING
# The deinterleaving table is a 1,536-word ROM of about 2,700 small gates
# between the stage_slot registers and stage_position. Placed at the block's
# density, it filled the pocket under ps_ram2, whose halos leave it about
# 190 um tall, as a flat cloud some 300 um wide. Its decode nets then ran
# mostly east and west, and the global route ended with a few horizontal
# tracks over on Metal3 and Metal5 in its middle, where the detailed router
# still found room. Each of its gates gets ROM_PADDING free sites on either
# side, which about doubles the ROM's footprint: it no longer fits the pocket,
# and the placer takes it into the open strip east of ps_ram2, where it can
# grow north past the row's end into a squarer shape.
#
# The ROM is found as the logic that feeds stage_position's D pins, traced
# back through gates to the registers and macros that drive it.
proc rom_cells {} {
  set cells [dict create]
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_dsp_core.stage_position*} [$inst getName]] || ![is_register $inst]} continue
    set pin [$inst findITerm D]
    if {$pin ne "NULL"} {
      lappend pending $pin
    }
  }
  if {![llength $pending]} {
    error "rom padding: no stage_position register found"
  }
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $cells [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  dict keys $cells
}

set rom [rom_cells]
set_placement_padding -instances $rom -left $::env(ROM_PADDING) -right $::env(ROM_PADDING)
puts "rom padding: [llength $rom] cells of the deinterleave ROM get $::env(ROM_PADDING) sites on each side"
