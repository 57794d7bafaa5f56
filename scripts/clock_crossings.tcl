set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
source flow/clock_domains.tcl

set block [ord::get_db_block]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc macro {suffix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${suffix}*" [$inst getName]]} {
      return $inst
    }
  }
  error "crossings: no macro named *$suffix*"
}

# MIDDLE ROW AND CHANNEL
# A pin below the row's lower edge is on the south side and one above its
# upper edge on the north side. The middle SRAMs face north, so their clock
# pins count as north.
set ce_ram2 [macro ce_ram2]
set ps_ram1 [macro ps_ram1]
set row_y0 [[$ce_ram2 getBBox] yMin]
set row_y1 [[$ce_ram2 getBBox] yMax]
set channel_x0 [[$ce_ram2 getBBox] xMax]
set channel_x1 [[$ps_ram1 getBBox] xMin]
set row_x0 [[$ce_ram2 getBBox] xMin]
set row_x1 [[[macro ps_ram2] getBBox] xMax]
set margin [ord::microns_to_dbu 5.0]
puts [format "crossings: row %.2f to %.2f um, channel %.2f to %.2f um" \
  [um $row_y0] [um $row_y1] [um $channel_x0] [um $channel_x1]]

proc side_of {y inst} {
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$inst getBBox] yMax] >= $::row_y1 ? "north" : "south"}]
  }
  if {$y < $::row_y0} {
    return south
  } elseif {$y > $::row_y1} {
    return north
  }
  return row
}

# CLOCK NETS
# Every net from the root muxes down to the registers and SRAMs, through
# buffers, inverters and the clock input of each gate.
proc walk_clock_nets {} {
  set nets {}
  set pending {}
  dict for {port mux} [clock_roots] {
    lappend pending [[$mux findITerm X] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
      if {[is_clock_gate $inst] && $pin ne "CLK"} continue
      lappend pending {*}[output_nets $inst]
    }
  }
  dict values $nets
}
set clock_nets [walk_clock_nets]

# Registers and SRAM pins below a net, with their sides.
proc leaf_sides {net} {
  set counts [dict create south 0 row 0 north 0]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        lassign [$iterm getAvgXY] found x y
        dict incr counts [side_of $y $inst]
      } elseif {!([is_clock_gate $inst] && $pin ne "CLK")} {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return $counts
}

# Vertical wire over the row's SRAMs or the gaps between them, as a list of x
# positions in um, with "channel" for wire through the channel. Wire within
# 5 um of the row's edges only reaches the SRAM pins.
proc wire_crossings {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$y1 - $y0 <= $x1 - $x0 || $x1 < $::row_x0 || $x0 > $::row_x1} continue
      if {$y1 < $::row_y0 + $::margin || $y0 > $::row_y1 - $::margin} continue
      if {$x0 >= $::channel_x0 && $x1 <= $::channel_x1} {
        lappend found channel
        continue
      }
      lappend found [format %.0f [um [expr {($x0 + $x1) / 2}]]]
    }
  }
  lsort -unique $found
}

# CROSSINGS
# A net crosses when its wire runs over the row outside the channel, or when
# its pins lie on both sides and its pin box reaches outside the channel. Once
# the net is routed, wire through the channel clears the second case: a driver
# just beside the channel widens the box without taking the wire out of it.
set crossings 0
set routed 0
set listed {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_nets] {
  set counts [dict create south 0 row 0 north 0]
  set x0 inf
  set x1 -inf
  set y0 inf
  set y1 -inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    if {[$iterm isInputSignal]} {
      dict incr counts [side_of $y [$iterm getInst]]
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  set spans [expr {$y0 < $row_y0 && $y1 > $row_y1}]
  set outside [expr {$x0 < $channel_x0 || $x1 > $channel_x1}]
  set found [wire_crossings $net]
  set through_channel [expr {"channel" in $found}]
  set wires [lsearch -all -inline -not -exact $found channel]
  set boxed [expr {$spans && $outside && !$through_channel}]
  if {!$boxed && [llength $wires] == 0} continue
  incr crossings
  lappend listed [$net getName]
  set driver [driver_of $net]
  set driver_name [expr {$driver eq "" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  set leaves [leaf_sides $net]
  puts [format "crossings: %s  driver %s" [$net getName] $driver_name]
  puts [format "crossings:   pins south %d row %d north %d  box x %.0f to %.0f, y %.0f to %.0f um  (x spread %.0f, y spread %.0f)" \
    [dict get $counts south] [dict get $counts row] [dict get $counts north] \
    [um $x0] [um $x1] [um $y0] [um $y1] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  puts [format "crossings:   leaves south %d row %d north %d  wire across the row at x %s" \
    [dict get $leaves south] [dict get $leaves row] [dict get $leaves north] \
    [expr {[llength $wires] ? [join $wires ,] : "none (unrouted, or around the row)"}]]
}
# PATHS AROUND THE ROW'S ENDS
# A branch can also pass an end of the row through clock cells that stand in
# the row's band beside the SRAMs, on nets that each stay on one side. Each
# net takes the place of the nearest cell above it that stands in a band or in
# the channel, and a net that reaches the other band from there crosses.
proc place_of {inst x y} {
  if {[[$inst getMaster] isBlock]} {
    return [side_of $y $inst]
  }
  if {$x >= $::channel_x0 && $x <= $::channel_x1} {
    return channel
  }
  side_of $y $inst
}

set pending {}
dict for {port mux} [clock_roots] {
  lassign [$mux getLocation] x y
  lappend pending [list [[$mux findITerm X] getNet] [place_of $mux $x $y] [$mux getName]]
}
set around {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net origin origin_name
  set driver [driver_of $net]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
    set place [place_of [$driver getInst] $x $y]
    if {$place ne "row"} {
      set origin $place
      set origin_name [[$driver getInst] getName]
    }
  }
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set place [place_of $inst $x $y]
    if {($origin eq "south" && $place eq "north") || ($origin eq "north" && $place eq "south")} {
      incr far
    }
    if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach out [output_nets $inst] {
      lappend pending [list $out $origin $origin_name]
    }
  }
  if {$far && [lsearch -exact $listed [$net getName]] < 0 && $driver ne "" && $origin_name ne [[$driver getInst] getName]} {
    lappend around [list [$net getName] $origin $origin_name $far]
  }
}
foreach entry $around {
  lassign $entry name origin origin_name far
  incr crossings
  puts [format "crossings: %s  from %s (%s band) past an end of the row, %d pins in the other band" \
    $name $origin_name $origin $far]
}

puts "crossings: $crossings of [llength $clock_nets] clock nets cross the middle row outside the channel ($routed routed)"

# The listing is a check as well: any crossing fails it.
if {[llength $clock_nets] == 0} {
  puts "crossings: FAIL  no clock nets found"
  exit 1
}
if {$crossings} {
  puts "crossings: FAIL"
  exit 1
}
puts "crossings: pass"
