set mode $::env(MODE)

# CLOCK ARRIVALS
# The corners come from the Makefile (VIEW_CORNERS). For each corner,
# flow/handoff_arrivals.tcl has written ARRIVALS_DIR/MODE_CORNER.tsv in a
# session of that corner alone: the register that the sign-off's procedure
# picks near each clock's mean arrival, the mean, and the early and late
# arrival of every register that a rising edge reaches upright.
set corners $::env(VIEW_CORNERS)
set chosen {}
set means {}
set times {}
foreach corner $corners {
  set path [file join $::env(ARRIVALS_DIR) ${mode}_$corner.tsv]
  set handle [open $path]
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      chosen { dict set chosen [lindex $fields 1] $corner [lindex $fields 2] }
      mean { dict set means [lindex $fields 1] $corner [lindex $fields 2] }
      arrival {
        lassign $fields - clock pin early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
          error "$path: unreadable line: $line"
        }
        dict set times $clock $pin $corner [list $early $late]
      }
      default { error "$path: unreadable line: $line" }
    }
    incr count
  }
  close $handle
  if {!$count} {
    error "$path is empty"
  }
}

proc mean_arrivals {clock} {
  lmap corner $::corners { format "%.3f ns %s" [dict get $::means $clock $corner] $corner }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# RECORDER
# The constraints are read a second time in an interpreter of their own, whose
# SDC commands print themselves with their objects as patterns. Each command
# takes along the comments right above it in its source file, through the
# lines that only set variables or open and close a mode's block.
set recorder [interp create]
set variants [list reference {*}$corners]
set outputs [dict create reference $::env(SDC_OUT)]
foreach corner $corners {
  dict set outputs $corner [file rootname $::env(SDC_OUT)]_$corner.sdc
}
set references {}
set corner_references {}
set reference_distances {}
set arrivals {}

proc put {text} {
  foreach variant $::variants {
    dict lappend ::lines $variant $text
  }
}

proc record {command frame args} {
  if {[dict exists $frame file]} {
    emit_comments [dict get $frame file] [dict get $frame line]
  }
  foreach variant $::variants {
    set words {}
    foreach word $args {
      if {[is_collection $word] && [lindex $word 0 0] eq "@reference"} {
        set clock [lindex $word 0 1]
        if {$variant eq "reference"} {
          lappend words [sdc_object @get_pins [list [escaped [dict get $::references $clock]]]]
        } else {
          set words [lrange $words 0 end-1]
          set offset [dict get $::arrivals $clock $variant]
        }
        continue
      }
      lappend words [sdc_word $word]
    }
    if {$variant ne "reference" && [lsearch -exact $args -reference_pin] >= 0} {
      set words [shifted $command $words $offset]
    }
    dict lappend ::lines $variant [join [linsert $words 0 $command]]
  }
}

# A reference pin becomes its early (for -min) or late (for -max) arrival,
# which an input delay adds and an output delay subtracts.
proc shifted {command words offset} {
  lassign $offset early late
  set found 0
  foreach side {-min -max} time [list $early $late] {
    set at [lsearch -exact $words $side]
    if {$at < 0} continue
    set value [lindex $words $at+1]
    set value [expr {$command eq "set_input_delay" ? $value + $time : $value - $time}]
    lset words $at+1 [format %.4f $value]
    incr found
  }
  if {$found != 1} {
    error "$command needs exactly one of -min and -max: [join $words]"
  }
  return $words
}

proc sdc_word {word} {
  if {[is_collection $word]} {
    set kinds {}
    foreach item $word {
      dict lappend kinds [lindex $item 0] {*}[lindex $item 1]
    }
    set objects [lmap {kind patterns} $kinds { sdc_object $kind $patterns }]
    if {[llength $objects] > 1} {
      return "\[concat [join $objects]\]"
    }
    return [lindex $objects 0]
  }
  if {[regexp {^[-+\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc is_collection {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {[catch {llength $item} size] || $size != 2 || ![string match @* [lindex $item 0]]} {
      return 0
    }
  }
  return 1
}

proc sdc_object {kind patterns} {
  set command [string range $kind 1 end]
  if {$command in {all_inputs all_outputs all_clocks}} {
    return "\[$command\]"
  }
  if {[llength $patterns] == 1 && [regexp {^[\w.\[\]*/]+$} [lindex $patterns 0]] && ![string match {*[[]*} [lindex $patterns 0]]} {
    return "\[$command [lindex $patterns 0]\]"
  }
  return "\[$command {[join $patterns]}\]"
}

set lines {}
set emitted {}
set file_lines {}
set last_file ""
proc emit_comments {file line} {
  upvar #0 emitted emitted file_lines file_lines
  if {![dict exists $file_lines $file]} {
    set handle [open $file]
    dict set file_lines $file [split [read $handle] \n]
    close $handle
  }
  set source_lines [dict get $file_lines $file]
  set walked {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    if {[dict exists $emitted $file,$at]} break
    set text [string trim [lindex $source_lines $at]]
    if {![string match #* $text] && $text ne "" && ![regexp {^(set |if |\} else \{$|\}$)} $text]} break
    dict set emitted $file,$at 1
    if {[string match #* $text] || $text eq ""} {
      set walked [linsert $walked 0 $text]
    }
  }
  dict set emitted $file,[expr {$line - 1}] 1

  # Runs of blank lines shrink to one, and each file starts after one.
  set previous x
  if {$file ne $::last_file && [lindex $walked 0] ne ""} {
    set walked [linsert $walked 0 ""]
  }
  set ::last_file $file
  foreach text $walked {
    if {$text ne "" || $previous ne ""} {
      put $text
    }
    set previous $text
  }
}

# Objects are kept as {@get_ports patterns} items, so that concat joins them.
foreach getter {get_ports get_pins get_cells get_clocks} {
  $recorder eval [list proc $getter {args} "
    set patterns \[lindex \$args end\]
    list \[list @$getter \$patterns\]
  "]
}
foreach getter {all_inputs all_outputs all_clocks} {
  $recorder eval [list proc $getter {} [list list [list @$getter {}]]]
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
                 set_load set_input_delay set_output_delay set_max_delay set_false_path} {
  $recorder eval [list proc $command {args} "record_call $command \[info frame -1\] {*}\$args"]
}
$recorder alias record_call record

# Each corner's file takes that corner's own register, as the sign-off picks
# it, and its early and late arrival. The file for every corner needs one
# register for all of them, so it takes the one whose early and late arrivals
# lie nearest those of the corners' own registers.
proc reference_words {clock} {
  if {![dict exists $::references $clock]} {
    if {![dict exists $::times $clock]} {
      error "no clock arrivals of $clock"
    }
    foreach corner $::corners {
      if {![dict exists $::chosen $clock $corner]} {
        error "no reference register of $clock at the $corner corner"
      }
      set pin [dict get $::chosen $clock $corner]
      if {![dict exists $::times $clock $pin $corner]} {
        error "no rising arrival of $clock at $pin at the $corner corner"
      }
      dict set ::corner_references $clock $corner $pin
      dict set ::arrivals $clock $corner [dict get $::times $clock $pin $corner]
    }

    set best ""
    set best_distance inf
    foreach pin [lsort [dict keys [dict get $::times $clock]]] {
      set distance 0.0
      foreach corner $::corners {
        if {![dict exists $::times $clock $pin $corner]} {
          set distance inf
          break
        }
        foreach mine [dict get $::times $clock $pin $corner] theirs [dict get $::arrivals $clock $corner] {
          set distance [expr {max($distance, abs($mine - $theirs))}]
        }
      }
      if {$distance < $best_distance} {
        set best $pin
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register of $clock has arrivals at every corner"
    }
    dict set ::references $clock $best
    dict set ::reference_distances $clock $best_distance
  }
  list -clock $clock -reference_pin [list [list @reference $clock]]
}
$recorder alias at_mean_arrival reference_words

# The sign-off's Tcl procedures are left out, and the mode's files are read
# inline.
$recorder eval {
  rename source tcl_source
  proc source {file} {
    if {[file extension $file] ne ".sdc"} return
    uplevel #0 [list tcl_source $file]
  }
}
$recorder eval [list source constraints/$mode.sdc]

# LAYOUT
put ""
put "# LAYOUT"
put "# The clock trees are built, and the derates above apply on chip variation."
put "set_propagated_clock \[all_clocks\]"
put "set_operating_conditions -analysis_type on_chip_variation"
put ""

dict lappend lines reference \
  "# Port delays count from these registers, whose early and late arrivals" \
  "# lie nearest those of the register nearest the clock's mean arrival at" \
  "# each corner of the routed layout."
foreach corner $corners {
  dict lappend lines $corner \
    "# Port delays count from the $corner arrival at these registers, early for" \
    "# -min and late for -max, each register nearest its clock's mean arrival" \
    "# at that corner."
}
dict for {clock pin} $references {
  dict lappend lines reference [format "#   %s: %s, mean arrival %s, within %.1f ps of each corner's register" \
    $clock $pin [join [mean_arrivals $clock] {, }] [expr {1000 * [dict get $reference_distances $clock]}]]
  foreach corner $corners {
    lassign [dict get $arrivals $clock $corner] early late
    dict lappend lines $corner [format "#   %s: %s, early %.4f ns, late %.4f ns" $clock \
      [dict get $corner_references $clock $corner] $early $late]
  }
}

foreach variant $variants {
  set path [dict get $outputs $variant]
  set scope [expr {$variant eq "reference" ? "at every corner" : "for the $variant corner"}]
  set out [open $path w]
  puts $out "# Generated by flow/handoff_sdc.tcl from constraints/$mode.sdc and the routed layout, $scope. Do not edit."
  puts $out [join [dict get $lines $variant] \n]
  close $out
  puts "handoff: wrote $path"
}
