source [file dirname [info script]]/clock_domains.tcl

# CLOCK TREE QUERIES

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the buffer tree below a net, each with its count of inversions.
proc tree_nets {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lappend found $entry
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      set step [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
      foreach out [output_nets $inst] {
        lappend pending [list $out [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

proc load_pins {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc drives_registers {net} {
  foreach iterm [load_pins $net] {
    if {[is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Shortest Manhattan distance from a point to the pins of a net, in DBU.
proc distance_to {net x y} {
  set shortest inf
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set shortest [expr {min($shortest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $shortest
}

proc clock_pin {inst} {
  get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]
}

# {mean earliest latest} of the late rising arrivals at the registers' clock
# pins, in ns.
proc insertion {registers} {
  set times {}
  foreach inst $registers {
    set pin [clock_pin $inst]
    if {$pin eq ""} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e10} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc report_insertion {title domains} {
  dict for {domain registers} $domains {
    lassign [insertion $registers] mean earliest latest
    puts [format "clock tree: %-12s %-8s mean %.3f  min %.3f  max %.3f  spread %.3f ns" \
      $title $domain $mean $earliest $latest [expr {$latest - $earliest}]]
  }
}

# {domain gate}: the root clock gate behind each root mux.
proc root_gates {} {
  set gates {}
  dict for {domain mux} [clock_roots] {
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
        dict set gates $domain [$iterm getInst]
      }
    }
  }
  return $gates
}

# The delay buffers between a root gate and its tree, nearest the gate first.
proc delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [load_pins $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match {*_delay*} [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

# One more delay buffer right after a root gate, placed beside it.
proc add_delay {domain gate} {
  lassign [$gate getLocation] x y
  insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_2 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${domain}_delay -net_name ${domain}_delay
}

