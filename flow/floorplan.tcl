source [file dirname [info script]]/clock_domains.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set ::site_width 0.48
set ::row_height 3.78
set ::core_origin [list $core_x0 $core_y0]
set gap 40.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Macros are found by master and instance name, never by a full path.
proc find_macro {master suffix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${suffix}*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no $master instance named *$suffix*"
}

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 0.5) * $step}
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc place_macro {inst x y orientation} {
  lassign $::core_origin core_x0 core_y0
  set x [snap $x $::site_width $core_x0]
  set y [snap $y $::row_height $core_y0]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

set wide RM_IHPSG13_1P_512x64_c2_bm_bist
set narrow RM_IHPSG13_1P_512x32_c2_bm_bist
set ce_ram0 [find_macro $wide ce_ram0]
set ce_ram1 [find_macro $wide ce_ram1]
set ce_ram2 [find_macro $wide ce_ram2]
set ps_ram0 [find_macro $narrow ps_ram0]
set ps_ram1 [find_macro $narrow ps_ram1]
set ps_ram2 [find_macro $narrow ps_ram2]
set sb_ram0 [find_macro $narrow sb_ram0]
set sb_ram1 [find_macro $narrow sb_ram1]

# NORTH ROW
# Flush with the north edge and centred, pins facing south into the core band.
set row_width [expr {[width_of $ce_ram0] + [width_of $ce_ram1] + [width_of $ps_ram0] + 2 * $gap}]
set x [expr {$centre_x - $row_width / 2}]
set y [expr {$core_y1 - [height_of $ce_ram0]}]
set y [expr {$core_y0 + floor(($y - $core_y0) / $::row_height) * $::row_height}]
foreach inst [list $ce_ram0 $ce_ram1 $ps_ram0] {
  place_macro $inst $x $y R0
  set x [expr {$x + [width_of $inst] + $gap}]
}

# MIDDLE ROW
# Mirrored so that the pins face north into the core band. The channel in the
# middle lies over the clock roots and carries the clock trunks, the FIFO
# output and the configuration up through the row.
set channel $::env(CLOCK_CHANNEL_WIDTH)
set y [expr {$core_y0 + $::env(MIDDLE_ROW_Y)}]
place_macro $ce_ram2 [expr {$centre_x - $channel / 2 - [width_of $ce_ram2]}] $y MX
set x [expr {$centre_x + $channel / 2}]
foreach inst [list $ps_ram1 $ps_ram2] {
  place_macro $inst $x $y MX
  set x [expr {$x + [width_of $inst] + $gap}]
}

# SOFT-BIT MEMORIES
# In the south-east corner, mirrored so that the pins face north into the
# output stage.
set x [expr {$core_x1 - [width_of $sb_ram1]}]
set x [expr {$core_x0 + floor(($x - $core_x0) / $::site_width) * $::site_width}]
place_macro $sb_ram1 $x $core_y0 MX
place_macro $sb_ram0 [expr {$x - $gap - [width_of $sb_ram0]}] $core_y0 MX

# HALOS
# A hard blockage of the halo width around each macro keeps standard cells
# off its edges.
foreach inst [list $ce_ram0 $ce_ram1 $ce_ram2 $ps_ram0 $ps_ram1 $ps_ram2 $sb_ram0 $sb_ram1] {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
  $inst setPlacementStatus FIRM
}

source [file dirname [info script]]/pins.tcl

source [file dirname [info script]]/scan_replace.tcl

source [file dirname [info script]]/tie_cells.tcl
