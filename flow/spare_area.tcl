set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc distance {x y box} {
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# MODULE
# Two rows of cells: the flops with their ties below, the gates with theirs
# above. Each tie-low cell drives at most six pins, under the library's
# fanout limit of eight. The tie-high cell drives nothing yet, and gives a
# fix its logic 1, such as the reset of a flop that has none.
# The hold-delay cell, of the kind that the hold repair uses most, ends the
# upper row, and the tie-high cell moves below to keep the module narrow.
set lower {flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 tie_low_0 sg13g2_tielo tie_low_1 sg13g2_tielo \
  tie_high sg13g2_tiehi}
set upper {inv_small sg13g2_inv_1 inv_large sg13g2_inv_4 buffer sg13g2_buf_8 nand2 sg13g2_nand2_1 \
  nor2 sg13g2_nor2_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 \
  tie_low_2 sg13g2_tielo tie_low_3 sg13g2_tielo tie_low_4 sg13g2_tielo delay sg13g2_dlygate4sd3_1}
set tie_fanout 6

proc row_width {cells} {
  set width 0
  foreach {role master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set module_width [expr {max([row_width $lower], [row_width $upper])}]
set module_height [expr {2 * $row_height}]
# Modules keep four rows apart in x and one row in y.
set module_gap_x [expr {4 * $row_height}]
set module_gap_y $row_height

# FREE AREA
# Rows as the floorplan left them, a halo short of every macro, less the
# blockages, the cells placed so far, the clock channel and the keep-out.
set rows {}
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1 y1
  dict lappend rows $y0 [list $x0 $x1 [$row getOrient] [[$row getSite] getWidth]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [box_of $blockage]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [box_of $inst]
  }
}

set middle {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(ce_ram2|ps_ram1)\.} [$inst getName]]} {
    dict set middle [expr {[string match *ce_ram2* [$inst getName]] ? "west" : "east"}] [box_of $inst]
  }
}
if {[dict size $middle] != 2} {
  error "spare cells: the middle row's ce_ram2 and ps_ram1 were not found"
}
# The channel's keep-out reaches SPARE_MOUTH past the row's ends, where the
# clock tree puts its channel buffers.
set mouth [ord::microns_to_dbu $::env(SPARE_MOUTH)]
lassign [dict get $middle west] - channel_y0 channel_x0 channel_y1
lassign [dict get $middle east] channel_x1
set channel [list $channel_x0 [expr {$channel_y0 - $mouth}] $channel_x1 [expr {$channel_y1 + $mouth}]]
lappend obstacles $channel
set keep_out [lmap value $::env(SPARE_KEEPOUT) { ord::microns_to_dbu $value }]
lappend obstacles $keep_out
