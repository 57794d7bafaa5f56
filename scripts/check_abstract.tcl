lassign $argv lef_path pins_tcl config_mk netlist_path diodes
if {$diodes ni {report require}} {
  puts "abstract: FAIL diode areas must be 'report' or 'require', not '$diodes'"
  exit 1
}
set failures 0
set pitch_tolerance 0.48
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set free_layer TopMetal2

proc fail {message} {
  puts "abstract: FAIL $message"
  incr ::failures
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# FLOORPLAN SETTINGS
set outline_mk [file join [file dirname $config_mk] outline.mk]
foreach line [split "[read_file $config_mk]\n[read_file $outline_mk]" \n] {
  if {[regexp {^export (DIE_AREA|CORE_AREA|MACRO_PLACE_HALO) = (.*)$} $line -> name value]} {
    set setting($name) $value
  }
}
foreach name {DIE_AREA CORE_AREA MACRO_PLACE_HALO} {
  if {![info exists setting($name)]} {
    puts "abstract: FAIL no $name in $config_mk"
    exit 1
  }
}
lassign $setting(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $setting(CORE_AREA) core_x0 core_y0 core_x1 core_y1

# EXPECTED PINS
# The pin script runs against stand-ins for the database. The soft-bit
# memories' place is not known here, so that row is placed far east and
# only its spacing is compared.
set floating_x 1.0e9
set planner [interp create]
$planner eval [list set core_x0 $core_x0]
$planner eval [list set centre_x [expr {($core_x0 + $core_x1) / 2}]]
$planner eval [list set halo [lindex $setting(MACRO_PLACE_HALO) 0]]
$planner eval [list set die_y0 $die_y0]
$planner eval [list set floating_x $floating_x]
$planner eval {
  set placed {}
  namespace eval ord {
    proc dbu_to_microns {value} { return $value }
  }
  proc die_block {method} { return die_box }
  proc die_box {method} { return $::die_y0 }
  proc sram {method} { return sram_box }
  proc sram_box {method} { return $::floating_x }
  set block die_block
  set sb_ram0 sram
  proc place_pin {args} {
    set name [lindex $args [expr {[lsearch $args -pin_name] + 1}]]
    set layer [lindex $args [expr {[lsearch $args -layer] + 1}]]
    set location [lindex $args [expr {[lsearch $args -location] + 1}]]
    lappend ::placed [list $name $layer [lindex $location 0]]
  }
}
$planner eval [list source $pins_tcl]
set expected [$planner eval {set placed}]
interp delete $planner
if {[llength $expected] == 0} {
  puts "abstract: FAIL $pins_tcl places no pin"
  exit 1
}

# ABSTRACT
set macro ""
set size ""
set origin {0 0}
set pin ""
set section ""
set obstructions {}
foreach line [split [read_file $lef_path] \n] {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "MACRO"} {
    set macro [lindex $words 1]
  } elseif {$keyword eq "SIZE" && $pin eq ""} {
    set size [list [lindex $words 1] [lindex $words 3]]
  } elseif {$keyword eq "ORIGIN" && $pin eq ""} {
    set origin [lrange $words 1 2]
  } elseif {$keyword eq "PIN"} {
    set pin [lindex $words 1]
    set section pin
    dict set pins $pin [dict create direction "" use SIGNAL shapes {} gate 0 diode 0 model 0]
  } elseif {$keyword eq "OBS"} {
    set section obs
  } elseif {$section eq "pin" && $keyword eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
    set section ""
  } elseif {$section eq "obs" && $keyword eq "END"} {
    set section ""
  } elseif {$section eq "pin" && $keyword eq "DIRECTION"} {
    dict set pins $pin direction [lindex $words 1]
  } elseif {$section eq "pin" && $keyword eq "USE"} {
    dict set pins $pin use [lindex $words 1]
  } elseif {$section eq "pin" && $keyword eq "ANTENNAGATEAREA"} {
    dict set pins $pin gate [lindex $words 1]
  } elseif {$section eq "pin" && $keyword eq "ANTENNADIFFAREA"} {
    dict set pins $pin diode [lindex $words 1]
  } elseif {$section eq "pin" && $keyword eq "ANTENNAMODEL"} {
    dict set pins $pin model 1
  } elseif {$keyword eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$keyword eq "RECT"} {
    set rect [lrange $words 1 4]
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend shapes [list $layer {*}$rect]
      }
    } elseif {$section eq "obs"} {
      lappend obstructions [list $layer {*}$rect]
    }
  }
}

# SIZE AND ORIGIN
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$macro ne "dab_demod"} {
  fail "macro is '$macro', not dab_demod"
}
if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 1e-6 || abs([lindex $size 1] - $die_height) > 1e-6} {
  fail "size $size against the die's $die_width by $die_height"
}
if {abs([lindex $origin 0]) > 1e-6 || abs([lindex $origin 1]) > 1e-6} {
  fail "origin $origin, not 0 0"
}

# SIGNAL PINS
set signal_pins {}
dict for {name values} $pins {
  if {[dict get $values use] eq "SIGNAL"} {
    lappend signal_pins $name
  }
}
set expected_names [lmap item $expected {lindex $item 0}]
foreach name $expected_names {
  if {![dict exists $pins $name]} {
    fail "$name of the pin script is missing"
  }
}
foreach name $signal_pins {
  if {$name ni $expected_names} {
    fail "$name is not in the pin script"
  }
}

set offsets {}
foreach item $expected {
  lassign $item name layer planned_x
  if {![dict exists $pins $name]} continue
  set shapes [dict get $pins $name shapes]
  if {[llength $shapes] != 1} {
    fail "$name has [llength $shapes] shapes, not one"
    continue
  }
  lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
  if {$shape_layer ne $layer} {
    fail "$name on $shape_layer, not $layer"
  }
  if {abs($y0 - $die_y0) > 1e-6 || $x0 < $die_x0 || $x1 > $die_x1} {
    fail "$name at ($x0 $y0) ($x1 $y1) is not on the south edge"
  }
  set x [expr {($x0 + $x1) / 2}]
  dict set placed_x $name $x
  if {$planned_x >= $floating_x / 2} {
    lappend offsets [expr {$planned_x - $x}]
  } elseif {abs($planned_x - $x) > $pitch_tolerance} {
    fail [format "%s at x %.3f, planned at %.3f" $name $x $planned_x]
  }
}
if {[llength $offsets] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  if {$spread > $pitch_tolerance} {
    fail [format "the soft-bit row's pins stray %.3f um from their planned spacing" $spread]
  }
}

# BUS ORDER
set buses [dict create]
dict for {name x} $placed_x {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $x]
  }
}
dict for {bus bits} $buses {
  set previous ""
  foreach item [lsort -integer -index 0 $bits] {
    lassign $item bit x
    if {$previous ne "" && $x <= $previous} {
      fail [format "%s\[%d\] at x %.3f is not east of bit %d" $bus $bit $x [expr {$bit - 1}]]
    }
    set previous $x
  }
}

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    fail "no supply pin $name"
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    fail "$name has use [dict get $pins $name use], not $use"
  }
  set shapes [dict get $pins $name shapes]
  if {[llength $shapes] == 0} {
    fail "$name has no shape"
  }
  foreach shape $shapes {
    if {[lindex $shape 0] ne "TopMetal1"} {
      fail "$name has a shape on [lindex $shape 0]"
    }
  }
}

# OBSTRUCTIONS
# Each routing layer of the block must be closed over the core, and
# TopMetal2 must stay free for the top's grid.
foreach layer $obstructed_layers {
  set covered 0
  foreach shape $obstructions {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer eq $layer && $x0 <= $core_x0 && $y0 <= $core_y0 && $x1 >= $core_x1 && $y1 >= $core_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no obstruction over the core on $layer"
  }
}
foreach shape $obstructions {
  if {[lindex $shape 0] eq $free_layer} {
    fail "an obstruction on $free_layer: [lrange $shape 1 end]"
  }
}
dict for {name values} $pins {
  foreach shape [dict get $values shapes] {
    if {[lindex $shape 0] eq $free_layer} {
      fail "pin $name has a shape on $free_layer"
    }
  }
}

# ANTENNA AREAS
# An input that drives no cell in the netlist has no gate area. The antenna
# diodes, which the netlist holds too, are no gates and are taken out first.
set netlist [read_file $netlist_path]
set diode_cells [regsub -all {sg13g2_antennanp\s+\S+\s*\([^;]*\);} $netlist {} netlist]
puts "abstract: $diode_cells antenna diodes in the netlist set aside"
set inputs 0
set with_gate 0
set with_diode 0
set unloaded {}
dict for {name values} $pins {
  if {[dict get $values direction] ne "INPUT" || [dict get $values use] ne "SIGNAL"} continue
  incr inputs
  set loaded [expr {[string first "($name)" $netlist] >= 0}]
  if {[dict get $values gate] > 0} {
    incr with_gate
    if {![dict get $values model]} {
      fail "$name has a gate area but no antenna model"
    }
  } elseif {$loaded} {
    fail "$name drives a gate but has no ANTENNAGATEAREA"
  } else {
    lappend unloaded $name
  }
  if {[dict get $values diode] > 0} {
    incr with_diode
  } elseif {$diodes eq "require" && $loaded} {
    fail "$name has no ANTENNADIFFAREA"
  }
}
puts "abstract: $inputs inputs, $with_gate with a gate area, $with_diode with a diode area; unloaded: [lsort -dictionary $unloaded]"

puts "abstract: [llength $expected] signal pins against the pin script, die $die_width by $die_height"
if {$failures > 0} {
  puts "abstract: FAIL $failures findings"
  exit 1
}
puts "abstract: PASS"
