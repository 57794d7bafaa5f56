source [file dirname [info script]]/clock_tree_queries.tcl

# ROUTER SETTINGS
# Settings that only the router itself knows come from the tool include.
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which arrives
# well before the registers around them. Each SRAM clock pin therefore leaves
# its clock net here and gets a leaf of its own in the register tree once the
# tree is built. The pin is remembered with the gate that drove it.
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

# STRAY REGISTERS OF THE ROOT TREES
# A root gate's own tree that has few registers on one side of the middle row
# (one cluster, or one in ten of those on the other side) still needs a
# branch to them, and the tree builder took it round an end of the row. The
# FIFO memory and the FIFO's output register, drawn north of the row towards
# the landing registers, were such groups. Such registers move to the side of
# the rest, beside the nearest driver of their input logic there, together
# with the single-load gates that feed their D pin. Detailed placement then
# legalizes them before the tree is built.
proc row_side {inst row} {
  lassign [$inst getLocation] x y
  if {$y >= [$row yMax]} {
    return north
  }
  if {$y + [[$inst getMaster] getHeight] <= [$row yMin]} {
    return south
  }
  return row
}

proc input_cone {iterm row side} {
  set cone {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [load_pins $net]] != 1} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [row_side $inst $row] ne $side} continue
    lappend cone $inst
    lappend pending {*}[lmap input [$inst getITerms] { if {[$input isInputSignal]} { set input } else continue }]
  }
  return $cone
}

proc move_to_side {register row halo from to} {
  set cone [input_cone [$register findITerm D] $row $from]
  lassign [$register getLocation] x y
  set target ""
  set target_distance inf
  set inputs [list [$register findITerm D]]
  foreach inst $cone {
    lappend inputs {*}[lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  }
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getInst] in $cone || [row_side [$driver getInst] $row] ne $to} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $target_distance} {
      set target [list $driver_x $driver_y]
      set target_distance $distance
    }
  }
  if {$target eq ""} {
    set target [list $x [expr {$to eq "south" ? [$row yMin] - $halo : [$row yMax] + $halo}]]
  }
  foreach inst [list $register {*}$cone] {
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
  }
  list $register [llength $cone] $x $y
}

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*ce_ram2*} [$inst getName]]} {
    set middle_row [$inst getBBox]
  }
}
set cluster_size 8
set halo [ord::microns_to_dbu 20.0]   ;# macro halo
set stray_moves {}

dict for {domain gate} [root_gates] {
  set sides [dict create south {} north {}]
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {![is_register $inst]} continue
    set side [row_side $inst $middle_row]
    if {$side ne "row"} {
      dict lappend sides $side $inst
    }
  }
  puts "clock tree: $domain root tree has [llength [dict get $sides south]] registers south of the middle row and [llength [dict get $sides north]] north"
  foreach {from to} {north south south north} {
    set few [dict get $sides $from]
    set many [llength [dict get $sides $to]]
    if {![llength $few] || [llength $few] > max($cluster_size, $many / 10) || $many <= [llength $few]} continue
    foreach register $few {
      lappend stray_moves [list $domain {*}[move_to_side $register $middle_row $halo $from $to]]
    }
  }
}

# LONE GATED REGISTERS
# A gated register alone on its side of the middle row took a gate copy of its
# own, fed through the channel, and was the earliest clk_fft sink once routed.
# It moves to the side of the rest in the same way.
set row_y [expr {([$middle_row yMin] + [$middle_row yMax]) / 2}]
set root_nets [lmap mux [dict values [clock_roots]] { [[$mux findITerm X] getNet] getName }]
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [[[$gate findITerm CLK] getNet] getName] in $root_nets} continue
  set sides [dict create south {} north {}]
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    if {![is_register [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$y < $row_y ? "south" : "north"}] [$iterm getInst]
  }
  foreach {from to} {north south south north} {
    if {[llength [dict get $sides $from]] == 1 && [llength [dict get $sides $to]] > 1} {
      set register [lindex [dict get $sides $from] 0]
      lappend stray_moves [list [$gate getName] {*}[move_to_side $register $middle_row $halo [row_side $register $middle_row] $to]]
    }
  }
}

if {[llength $stray_moves]} {
  detailed_placement
}
foreach move $stray_moves {
  lassign $move domain register cone_size x y
  lassign [$register getLocation] new_x new_y
  puts [format "clock tree: %s register %s and %d input gates moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $domain [$register getName] $cone_size [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
}

# GATES BELOW THE ROOTS
# Each clock gate below the root gates is placed in the middle of its
# registers, and copied where they call for more than one gate. Registers on
# the other side of the middle row get a copy of their own, since a branch to
# them crossed the row beside the channel. A group of more than
# GATE_FANOUT registers, or wider or taller than GATE_SPREAD um, is halved
# across its longer side until each part fits: one gate feeding a large or
# wide tree sees its clock long before its registers do, which takes that
# time from its enable. A group is cut at its widest gap where that gap is a
# quarter of GATE_SPREAD or more, and at its median otherwise, and a part of
# 16 registers or fewer is not cut again. Copies share the clock, enable and
# test enable, and the largest part stays on the original gate. The root gates stay single,
# because the insertion balancing adds its delays after them.
proc split_sinks {sinks fanout spread} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 16 || [llength $sinks] <= $fanout && max($width, $height) <= $spread} {
    return [list $sinks]
  }
  set coordinates [expr {$width >= $height ? $xs : $ys}]
  set order [lsort -integer -indices $coordinates]
  set cut [expr {[llength $sinks] / 2}]
  set widest 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set gap [expr {[lindex $coordinates [lindex $order $index]] - [lindex $coordinates [lindex $order $index-1]]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_cut $index
    }
  }
  if {$widest >= $spread / 4} {
    set cut $widest_cut
  }
  set lower [lmap index [lrange $order 0 [expr {$cut - 1}]] { lindex $sinks $index }]
  set upper [lmap index [lrange $order $cut end] { lindex $sinks $index }]
  concat [split_sinks $lower $fanout $spread] [split_sinks $upper $fanout $spread]
}

# A part of one register, cut off by a wide gap, joins the part on its side
# whose middle lies nearest rather than taking a gate copy.
proc join_lone_sinks {parts} {
  set lone [lmap part $parts { if {[llength $part] == 1} { set part } else continue }]
  set parts [lmap part $parts { if {[llength $part] > 1} { set part } else continue }]
  if {![llength $parts]} {
    return [list [concat {*}$lone]]
  }
  foreach part $lone {
    lassign [middle_of $part] x y
    set nearest 0
    set nearest_distance inf
    for {set index 0} {$index < [llength $parts]} {incr index} {
      lassign [middle_of [lindex $parts $index]] part_x part_y
      set distance [expr {abs($part_x - $x) + abs($part_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lset parts $nearest [concat [lindex $parts $nearest] $part]
  }
  return $parts
}

proc middle_of {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set fanout $::env(GATE_FANOUT)
set spread [ord::microns_to_dbu $::env(GATE_SPREAD)]
set gate_copies [dict create]

foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [[[$gate findITerm CLK] getNet] getName] in $root_nets} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sides [dict create south {} north {}]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$y < $row_y ? "south" : "north"}] $iterm
  }
  set parts {}
  dict for {side sinks} $sides {
    if {[llength $sinks]} {
      lappend parts {*}[join_lone_sinks [split_sinks $sinks $fanout $spread]]
    }
  }
  if {![llength $parts]} continue
  set parts [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $parts]
  set gates [list $gate]
  lassign [middle_of [lindex $parts 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set count 0
  foreach part [lrange $parts 1 end] {
    incr count
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$count"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_copy${count}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [middle_of $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gates $copy
  }
  dict set gate_copies [$gate getName] $gates
  puts [format "clock tree: gate %s with %d registers in %d parts (%s)" [$gate getName] \
    [tcl::mathop::+ {*}[lmap part $parts { llength $part }]] [llength $parts] [join [lmap part $parts { llength $part }] ", "]]
}

# COPY ENABLES
# A copy stands among its registers, often far from the enable's driver. The
# enable net of a gate and its copy 1,470 um apart read 280 fF in the routed
# flow and 314 fF in sign-off, over the 300 fF limit, after the repair at
# global routing had found it within its margin. The test enable of a gate
# and its copy 1,430 um apart later read 302.5 fF in sign-off behind an
# sg13g2_inv_1. Each copy therefore takes the enable and the test enable
# through buffers of their own beside their drivers.
set enable_buffers 0
dict for {name gates} $gate_copies {
  foreach {pin prefix} {GATE copy_enable SCE copy_test_enable} {
    set enable [[[lindex $gates 0] findITerm $pin] getNet]
    set driver [driver_of $enable]
    if {$driver eq ""} {
      error "clock tree: the $pin net of $name has no driver"
    }
    lassign [$driver getAvgXY] found x y
    foreach copy [lrange $gates 1 end] {
      incr enable_buffers
      insert_buffer -net [string map {[ \\[ ] \\]} [$enable getName]] -load_pins [get_pins [string map {[ \\[ ] \\]} "[$copy getName]/$pin"]] \
        -buffer_cell sg13g2_buf_4 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$enable_buffers -net_name ${prefix}_$enable_buffers
    }
  }
}
puts "clock tree: $enable_buffers gate copy enables and test enables taken through a buffer beside their driver"

# An SRAM clock pin taken off a gate that now has copies goes to the copy
# whose registers come nearest to it.
set pins {}
foreach entry $::sram_clock_pins {
  lassign $entry pin driver
  set name [[$driver getInst] getName]
  if {[dict exists $gate_copies $name]} {
    lassign [centre_of [$pin getBBox]] x y
    set nearest inf
    foreach candidate [dict get $gate_copies $name] {
      set distance [distance_to [[$candidate findITerm GCLK] getNet] $x $y]
      if {$distance < $nearest} {
        set nearest $distance
        set driver [$candidate findITerm GCLK]
      }
    }
  }
  lappend pins [list $pin $driver]
}
set ::sram_clock_pins $pins

# NORTH LOADS THROUGH THE CHANNEL
# The roots stand at the south centre, and a root tree's branch to a gate or
# register north of the middle row crossed the row wherever that load lay.
# The gates and registers north of the row take their clock from one buffer
# of their root's at the channel's north mouth, so that the root tree reaches
# them up the channel. The tree builder rebuilds the trees it is given and
# moves the buffers already on them: it took the clk_fft buffer to its gates
# at the row's west end, and its root-tree branch round that end. The
# buffers are therefore held where they stand once legalized (FIRM).
set channel_x [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [ord::microns_to_dbu 40.0]
set channel_buffers {}
dict for {domain gate} [root_gates] {
  set north {}
  set gates 0
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {$y < $row_y || !([is_clock_gate $inst] || [is_register $inst])} continue
    lappend north [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    incr gates [is_clock_gate $inst]
  }
  if {![llength $north]} continue
  set location [list [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns [expr {[$middle_row yMax] + $reach}]]]
  insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -load_pins $north -buffer_cell sg13g2_buf_8 \
    -location $location -buffer_name ${domain}_channel -net_name ${domain}_channel
  lappend channel_buffers ${domain}_channel*
  puts "clock tree: $domain reaches $gates gates and [expr {[llength $north] - $gates}] registers north of the row through the channel"
}
detailed_placement
foreach inst [$block getInsts] {
  foreach pattern $channel_buffers {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lassign [$inst getLocation] x y
      puts [format "clock tree: %s held at (%.1f, %.1f) um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
global_connect
