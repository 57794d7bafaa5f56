source [file dirname [info script]]/clock_domains.tcl

# DEINTERLEAVE ROM PADDING
# The deinterleaving table is a 1,536-word ROM of about 2,700 small gates
# between the stage_slot registers and stage_position. Placed at the block's
# density, it filled the pocket under ps_ram2, whose halos leave it about
# 190 um tall, as a flat cloud some 300 um wide. Its decode nets then ran
# mostly east and west, and the global route ended with a few horizontal
# tracks over on Metal3 and Metal5 in its middle, where the detailed router
# still found room. Each of its gates gets ROM_PADDING free sites on either
# side, which about doubles the ROM's footprint.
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

# ROM REGION
# Padded, the ROM still settled in the pocket under ps_ram1 and ps_ram2,
# whose Metal3 it filled to 101 to 104% of what the detailed router can use
# (run 36), and overflowed on release 4.0's narrower die (runs 37 and 40).
# It is fenced into the strip east of ps_ram2, above the soft-bit memories,
# where it grows north past the row's end. The fence is as tall as the ROM's
# padded cells need at ROM_DENSITY.
proc halo_box {suffix} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "*${suffix}*" [$inst getName]]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set halo [$blockage getBBox]
      if {[$halo xMin] <= [$box xMin] && [$halo yMin] <= [$box yMin] && [$halo xMax] >= [$box xMax] && [$halo yMax] >= [$box yMax]} {
        return $halo
      }
    }
    error "rom region: no halo around *$suffix*"
  }
  error "rom region: no macro named *$suffix*"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rom_area 0
foreach name $rom {
  set master [[$block findInst $name] getMaster]
  incr rom_area [expr {([$master getWidth] + 2 * $::env(ROM_PADDING) * $site_width) * [$master getHeight]}]
}
set x0 [[halo_box ps_ram2] xMax]
set x1 [$core xMax]
set y0 [[halo_box sb_ram1] yMax]
set y1 [expr {min($y0 + int($rom_area / $::env(ROM_DENSITY) / ($x1 - $x0)), [[halo_box ce_ram0] yMin])}]
set region [odb::dbRegion_create $block rom_region]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType INCLUSIVE
foreach name $rom {
  $region addInst [$block findInst $name]
}
puts [format "rom region: %d cells in %.1f x %.1f um at (%.1f, %.1f), %.0f um2 padded" [llength $rom] \
  [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
  [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [expr {$rom_area / 1e6}]]
