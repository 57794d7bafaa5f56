# The flow sources hooks inside a procedure, so the procedures below share
# these as globals.
global rows row_ys site row_height obstacles module_width module_height module_gap_x module_gap_y radius points nearest modules

source [file dirname [info script]]/spare_area.tcl

set radius [ord::microns_to_dbu $::env(SPARE_RADIUS)]
set step [ord::microns_to_dbu 10]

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

# The nearest place to a point within a limit, searched outwards over rows
# and sites.
set row_ys [lsort -integer [dict keys $rows]]
set site [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 3]
proc nearest_place {x y limit} {
  set best ""
  set best_distance $limit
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
      set first [expr {max($x0, $x - $best_distance - $::module_width)}]
      set first [expr {$x0 + (($first - $x0 + $::site - 1) / $::site) * $::site}]
      for {set left $first} {$left + $::module_width <= $x1 && $left <= $x + $best_distance} {incr left $::site} {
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

proc add_module {number place} {
  lassign $place x y
  set box [list $x $y [expr {$x + $::module_width}] [expr {$y + $::module_height}]]
  dict set ::modules $number $box
  set grown [list [expr {$x - $::module_gap_x}] [expr {$y - $::module_gap_y}] \
    [expr {$x + $::module_width + $::module_gap_x}] [expr {$y + $::module_height + $::module_gap_y}]]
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

# PLAN
# Each module keeps its number and the south-west corner that its flop_0 had
# in release 2.2. One that no longer fits there, since the module grew by its
# delay cell, goes to the nearest free place less than a module width away.
# A larger move means that the site itself is lost, so the stage stops.
set plan_file [open $::env(SPARE_PLAN)]
set plan {}
while {[gets $plan_file line] >= 0} {
  if {[string match "#*" $line] || $line eq "module,x_um,y_um,orient"} continue
  if {![regexp {^([0-9]+),([0-9.]+),([0-9.]+),(N|FS)$} $line - number x y orient]} {
    error "spare cells: cannot read the plan's line '$line'"
  }
  if {[dict exists $plan $number]} {
    error "spare cells: module $number is planned twice"
  }
  dict set plan $number [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [dict get {N R0 FS MX} $orient]]
}
close $plan_file
if {![dict size $plan]} {
  error "spare cells: no module in $::env(SPARE_PLAN)"
}

set moved 0
set largest_move 0
set largest_number ""
dict for {number site_of} $plan {
  lassign $site_of x y orient
  if {[dict exists $rows $y] && [lindex [dict get $rows $y] 0 2] eq $orient && [module_fits $x $y]} {
    add_module $number [list $x $y]
    continue
  }
  set place [nearest_place [expr {$x + $module_width / 2}] [expr {$y + $module_height / 2}] $module_width]
  if {$place eq ""} {
    error [format "spare cells: no free place within %.2f um of module %d's site (%.2f, %.2f)" \
      [ord::dbu_to_microns $module_width] $number [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lassign $place left row_y
  set move [expr {abs($left - $x) + abs($row_y - $y)}]
  puts [format "spare cells: module %d moved %.2f um from (%.2f, %.2f) to (%.2f, %.2f)" $number \
    [ord::dbu_to_microns $move] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $row_y]]
  add_module $number $place
  incr moved
  if {$move > $largest_move} {
    set largest_move $move
    set largest_number $number
  }
}

set worst [tcl::mathfunc::max {*}$nearest]
if {$worst > $radius} {
  error [format "spare cells: a point lies %.1f um from the nearest module" [ord::dbu_to_microns $worst]]
}

# CELLS
# Every input is tied low through the module's own tie cells, so a metal
# change can free it. The flops are held in reset with their clocks low.
dict for {number box} $modules {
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
}
global_connect

set count [dict size $modules]
set cell_count [expr {$count * ([llength $lower] + [llength $upper]) / 2}]
puts [format "spare cells: %d modules (%d at their planned sites, %d moved), %d cells, %.0f um2" \
  $count [expr {$count - $moved}] $moved $cell_count \
  [expr {$count * ([row_width $lower] + [row_width $upper]) * double($row_height) / [$block getDbUnitsPerMicron] ** 2}]]
if {$moved} {
  puts [format "spare cells: largest move %.2f um (module %d), within the module's width of %.2f um" \
    [ord::dbu_to_microns $largest_move] $largest_number [ord::dbu_to_microns $module_width]]
}
puts [format "spare cells: every point of the rows within %.1f um of a module" [ord::dbu_to_microns $worst]]
