# The flow sources hooks inside a procedure, so the procedures below share
# these as globals.
global rows row_ys row_height obstacles module_width module_height radius points nearest modules

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set radius [ord::microns_to_dbu $::env(SPARE_RADIUS)]
set step [ord::microns_to_dbu 10]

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

# TRIAL PLACEMENT
# A global placement without the spares, with the stage's own modes, shows
# where the logic is dense. The stage's placement starts again from the
# centre.
set trial_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend trial_args -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend trial_args -timing_driven
}
global_placement {*}$trial_args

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

# A module may stand at x in the row at y if both of its rows hold it and it
# overlaps nothing.
proc module_fits {x y} {
  set box [list $x $y [expr {$x + $::module_width}] [expr {$y + $::module_height}]]
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    set held 0
    if {[dict exists $::rows $row_y]} {
      foreach segment [dict get $::rows $row_y] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x + $::module_width <= $x1} {
          set held 1
        }
      }
    }
    if {!$held} {
      return 0
    }
  }
  foreach obstacle $::obstacles {
    if {[overlaps $box $obstacle]} {
      return 0
    }
  }
  return 1
}

# The nearest place to a point, searched outwards within the radius over
# rows and sites.
set row_ys [lsort -integer [dict keys $rows]]
proc nearest_place {x y} {
  set site [lindex [lindex [dict get $::rows [lindex $::row_ys 0]] 0] 3]
  set stride [expr {10 * $site}]
  set best ""
  set best_distance $::radius
  set candidates {}
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::module_height / 2 - $y)}]
    if {$dy < $best_distance} {
      lappend candidates [list $dy $row_y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy row_y
    if {$dy >= $best_distance} break
    foreach segment [dict get $::rows $row_y] {
      lassign $segment x0 x1
      set origin $x0
      set first [expr {max($x0, $x - $best_distance - $::module_width)}]
      set first [expr {$origin + (($first - $origin + $stride - 1) / $stride) * $stride}]
      for {set left $first} {$left + $::module_width <= $x1 && $left <= $x + $best_distance} {incr left $stride} {
        set dx [expr {abs($left + $::module_width / 2 - $x)}]
        if {$dx + $dy >= $best_distance} continue
        if {[module_fits $left $row_y]} {
          set best [list $left $row_y]
          set best_distance [expr {$dx + $dy}]
        }
      }
    }
  }
  return $best
}

# COVERED AREA
# Points every 10 um and at the end of every third row, the keep-outs
# included.
set points {}
foreach row_y $row_ys {
  if {($row_y - $core_y0) % (3 * $row_height) != 0} continue
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend points [list $x [expr {$row_y + $row_height / 2}]]
    }
    lappend points [list $x1 [expr {$row_y + $row_height / 2}]]
  }
}
set nearest [lrepeat [llength $points] [expr {$core_x1 + $core_y1}]]
set modules {}

proc add_module {place} {
  lassign $place x y
  set box [list $x $y [expr {$x + $::module_width}] [expr {$y + $::module_height}]]
  lappend ::modules $box
  set grown [list [expr {$x - 4 * $::row_height}] [expr {$y - $::row_height}] \
    [expr {$x + $::module_width + 4 * $::row_height}] [expr {$y + $::module_height + $::row_height}]]
  lappend ::obstacles $grown
  set index 0
  foreach point $::points {
    lassign $point px py
    set reach [distance $px $py $box]
    if {$reach < [lindex $::nearest $index]} {
      lset ::nearest $index $reach
    }
    incr index
  }
}

# CHANNEL
# The middle of the channel lies about 142 um from the free rows past either
# mouth, which leaves a few um for a gap between modules. Each mouth row
# takes modules as close as they may stand, from the channel's west end to
# its east end, the south row offset by half the spacing, so that a gap on
# one side faces a module on the other.
set site [lindex [lindex [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]] 0] 3]
set spacing [expr {int(ceil(double($module_width + 4 * $row_height) / $site)) * $site}]
lassign $channel channel_x0 channel_south channel_x1 channel_north
set channel_count 0
foreach mouth_y [list [expr {$channel_north + $module_height / 2}] [expr {$channel_south - $module_height / 2}]] \
  offset [list 0 [expr {$spacing / 2}]] {
  set place [nearest_place [expr {$channel_x0 + $module_width / 2}] $mouth_y]
  if {$place eq ""} {
    error "spare cells: no free row past a mouth of the channel"
  }
  set row_y [lindex $place 1]
  set origin [lindex [lindex [dict get $rows $row_y] 0] 0]
  set left [expr {$origin + (($channel_x0 + $offset - $origin + $site - 1) / $site) * $site}]
  while {$left < $channel_x1} {
    set limit [expr {$left + $spacing}]
    while {$left < $limit && ![module_fits $left $row_y]} {
      incr left $site
    }
    if {$left == $limit} {
      error [format "spare cells: no free place past the channel's mouth at %.1f um" [ord::dbu_to_microns $left]]
    }
    add_module [list $left $row_y]
    incr channel_count
    incr left $spacing
  }
}

# LATTICE
# Points a radius apart in x and y, every other one taken, so that the
# diamonds of their radius tile the core.
set lattice_count 0
for {set j 0} {$core_y0 + $j * $radius <= $core_y1} {incr j} {
  for {set i [expr {$j % 2}]} {$core_x0 + $i * $radius <= $core_x1} {incr i 2} {
    set place [nearest_place [expr {$core_x0 + $i * $radius}] [expr {$core_y0 + $j * $radius}]]
    if {$place ne ""} {
      add_module $place
      incr lattice_count
    }
  }
}

# GAPS
# A point left beyond the target gets a module of its own, placed as near to
# it as the free area allows. The target is the radius less the sampling's
# own error (half a step along the row, one and a half rows across), so that
# no point between the samples lies beyond the radius. A point with no free
# place nearer, such as the middle of the channel, may keep a module within
# the radius alone, and the floorplan check then judges it on a finer
# sampling.
set target [expr {$radius - $step / 2 - 3 * $row_height / 2}]
set gap_count 0
set index 0
foreach point $points {
  if {[lindex $nearest $index] > $target} {
    lassign $point px py
    set place [nearest_place $px $py]
    if {$place ne ""} {
      add_module $place
      incr gap_count
    } elseif {[lindex $nearest $index] > $radius} {
      error [format "spare cells: no free place within %.0f um of %.1f %.1f" \
        $::env(SPARE_RADIUS) [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
    }
  }
  incr index
}

# DENSE LOGIC
# Bins of a radius square whose cells, as the trial placement left them, fill more of their rows than SPARE_DENSE times the core's average get
# a second module at their cells' centre of mass.
set bins {}
set cell_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [box_of $inst] x0 y0 x1 y1
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set key [list [expr {($x0 - $core_x0) / $radius}] [expr {($y0 - $core_y0) / $radius}]]
  if {![dict exists $bins $key]} {
    dict set bins $key {0.0 0.0 0.0}
  }
  lassign [dict get $bins $key] sum sum_x sum_y
  dict set bins $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x0}] [expr {$sum_y + $area * $y0}]]
  set cell_total [expr {$cell_total + $area}]
}
set row_total 0.0
set row_area {}
foreach row_y $row_ys {
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1
    for {set left $x0} {$left < $x1} {set left $next} {
      set column [expr {($left - $core_x0) / $radius}]
      set next [expr {min($x1, $core_x0 + ($column + 1) * $radius)}]
      set key [list $column [expr {($row_y - $core_y0) / $radius}]]
      dict incr row_area $key [expr {($next - $left) * $row_height}]
      set row_total [expr {$row_total + ($next - $left) * $row_height}]
    }
  }
}
set average [expr {$cell_total / $row_total}]
set dense_count 0
dict for {key totals} $bins {
  lassign $totals sum sum_x sum_y
  if {![dict exists $row_area $key] || [dict get $row_area $key] < $radius * $radius / 4} continue
  set density [expr {$sum / [dict get $row_area $key]}]
  if {$density <= $::env(SPARE_DENSE) * $average} continue
  set place [nearest_place [expr {round($sum_x / $sum)}] [expr {round($sum_y / $sum)}]]
  if {$place ne ""} {
    add_module $place
    incr dense_count
  }
}

set worst [tcl::mathfunc::max {*}$nearest]
if {$worst > $radius} {
  error [format "spare cells: a point lies %.1f um from the nearest module" [ord::dbu_to_microns $worst]]
}

# CELLS
# Every input is tied low through the module's own tie cells, so a metal
# change can free it. The flops are held in reset with their clocks low.
set number 0
foreach box $modules {
  lassign $box x y
  set ties {}
  set loads {}
  set insts {}
  foreach {cells row_y} [list $lower $y $upper [expr {$y + $row_height}]] {
    set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
    set left $x
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${number}_$role"]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      incr left [$master getWidth]
      if {[string match tie_low_* $role]} {
        lappend ties $inst
      } elseif {![string match tie_* $role]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
      }
    }
  }
  if {[llength $loads] > $tie_fanout * [llength $ties]} {
    error "spare cells: [llength $loads] inputs for [llength $ties] tie cells"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "spare_${number}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  incr number
}
global_connect

set cell_count [expr {$number * ([llength $lower] + [llength $upper]) / 2}]
puts [format "spare cells: %d modules (%d at the channel, %d on the lattice, %d for gaps, %d for dense logic), %d cells, %.0f um2" \
  $number $channel_count $lattice_count $gap_count $dense_count $cell_count \
  [expr {$number * ([row_width $lower] + [row_width $upper]) * double($row_height) / [$block getDbUnitsPerMicron] ** 2}]]
puts [format "spare cells: every point of the rows within %.1f um of a module" [ord::dbu_to_microns $worst]]
