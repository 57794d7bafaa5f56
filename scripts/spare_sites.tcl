read_db $::env(STAGE).odb

# SETTINGS
# The placement hook's settings as flow/config.mk gives them.
set config_channel [open flow/config.mk]
set config [read $config_channel]
close $config_channel
foreach name {ROM_PADDING ROM_DENSITY SPARE_MOUTH SPARE_KEEPOUT} {
  if {![regexp -line "^export $name = (.*)\$" $config - value]} {
    error "spare sites: no $name in flow/config.mk"
  }
  set ::env($name) $value
}

# FREE AREA
# The ROM's fence and the free area as the placement hook sees them before it
# places the modules.
source flow/rom_padding.tcl
source flow/spare_area.tcl

# AVOIDED AREAS
# The ROM's fence, and the pocket between the soft-bit memories and the middle
# row, where the global route overflowed before the fence (runs 37 and 40).
set fence [$block findRegion rom_region]
if {$fence eq "NULL" || [llength [$fence getBoundaries]] != 1} {
  error "spare sites: the ROM's fence has not one box"
}
set box [lindex [$fence getBoundaries] 0]
set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set pocket [list [expr {max([[halo_box sb_ram0] xMin], [[halo_box ps_ram1] xMin])}] [[halo_box sb_ram0] yMax] \
  [[halo_box ps_ram2] xMax] [[halo_box ps_ram1] yMin]]

# DUMP
set out [open $::env(SPARE_SITES) w]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "core $core_x0 $core_y0 $core_x1 $core_y1"
puts $out "module $module_width $module_height $row_height $module_gap_x $module_gap_y"
dict for {y segments} $rows {
  foreach segment $segments {
    lassign $segment x0 x1 orient site_width
    puts $out "row $y $x0 $x1 [dict get {R0 N MX FS} $orient] $site_width"
  }
}
foreach obstacle $obstacles {
  puts $out "obstacle $obstacle"
}
puts $out "channel $channel"
puts $out "avoid fence $fence_box"
puts $out "avoid pocket $pocket"
close $out
puts [format "spare sites: %d row segments, %d obstacles, fence %s, pocket %s" \
  [llength [concat {*}[dict values $rows]]] [llength $obstacles] \
  [lmap value $fence_box { format %.2f [ord::dbu_to_microns $value] }] [lmap value $pocket { format %.2f [ord::dbu_to_microns $value] }]]
