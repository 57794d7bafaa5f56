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


# SKEW NARROWING

# Sizes that a clock buffer may take. The clock-tree stage takes
# sg13g2_buf_16 and sg13g2_inv_16 only where the tree builder put them: with
# them free, the buf_16 count rose from 92 to 134 and the clock network drew
# 0.2 mW more, which put the block over its power goal for a gain of a few ps.
# The routed pass may also grow a buffer to them (largest set), but only where
# that narrows its domain.
proc leaf_cells {cell {largest 0}} {
  regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $cell all family current
  set sizes {1 2 4 8}
  if {$current == 16 || $largest} {
    lappend sizes 16
  }
  lmap size $sizes { format %s%d $family $size }
}

proc sink_pins {registers} {
  set sinks {}
  foreach inst $registers {
    set pin [clock_pin $inst]
    if {$pin ne ""} {
      lappend sinks [list [$inst findITerm CLK] $pin]
    }
  }
  return $sinks
}

proc late_time {pin} {
  set time [get_property $pin arrival_max_rise]
  expr {$time eq "" || abs($time) > 1e10 ? "" : $time}
}

# {spread in ps, squared deviation from the mean, mean, worst slew} of a domain's sinks.
proc sink_score {sinks} {
  set times {}
  set slew 0.0
  foreach sink $sinks {
    set time [late_time [lindex $sink 1]]
    if {$time ne ""} {
      lappend times $time
    }
    set pin_slew [get_property [lindex $sink 1] slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set deviation 0.0
  foreach time $times {
    set deviation [expr {$deviation + ($time - $mean) ** 2}]
  }
  list [expr {round(([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1000)}] $deviation $mean $slew
}

# A move may not raise a sink's clock slew over 0.22 ns at the slow corner,
# or over the worst before the move where that is higher. Leaves shrunk to
# sg13g2_buf_1 reached 0.279 ns here, which the sign-off read as 159 ps at the
# typical corner against its limit of 150 ps, and a bound of 0.24 ns still
# left 152 ps on cells 0.1.4.
set ::skew_pass_slew 0.22

proc worst_sink_slew {registers} {
  set slew 0.0
  foreach inst $registers {
    set pin [clock_pin $inst]
    if {$pin eq ""} continue
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  return $slew
}

proc better {score best start} {
  if {[lindex $score 2] - [lindex $start 2] > 0.02} {
    return 0
  }
  if {[lindex $score 3] > max($::skew_pass_slew, [lindex $start 3]) + 1e-6} {
    return 0
  }
  expr {[lindex $score 0] < [lindex $best 0] ||
        [lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1] - 1e-6}
}

# Buffers from a sink up to the root gate, nearest the sink first.
proc buffers_above {iterm root} {
  set buffers {}
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {$inst eq $root} break
    if {[is_buffer $inst]} {
      lappend buffers $inst
      set iterm [$inst findITerm A]
    } elseif {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# Whether a clock pin lies below a root gate through buffers and gates.
proc below_root {iterm root} {
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst eq $root} {
      return 1
    }
    if {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } else {
      return 0
    }
  }
}

# Clock pins of a domain's registers, and of the SRAMs below its root gate.
proc domain_sinks {registers root} {
  set sinks [sink_pins $registers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![below_root $iterm $root]} continue
    lappend sinks [list $iterm [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/A_CLK"]]]
  }
  return $sinks
}

# Latest arrival among the sinks below a buffer.
proc latest_below {inst} {
  set latest -inf
  set pending [output_nets $inst]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [load_pins $net] {
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending {*}[output_nets $load]
      } elseif {[is_clock_gate $load]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$load getName]/[[$iterm getMTerm] getName]"]]
        if {$pin ne ""} {
          set time [late_time $pin]
          if {$time ne ""} {
            set latest [expr {max($latest, $time)}]
          }
        }
      }
    }
  }
  return $latest
}

proc resize {inst cell} {
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [$inst getName] $cell
  set_dont_touch [get_cells [$inst getName]]
}

proc add_pad {domain point cell} {
  lassign [$point getLocation] x y
  unset_dont_touch [get_cells [$point getName]]
  set pad [insert_buffer -net [[[$point findITerm A] getNet] getName] \
    -load_pins [get_pins [string map {[ \\[ ] \\]} "[$point getName]/A"]] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${domain}_pad -net_name ${domain}_pad_net]
  set_dont_touch [get_cells [$point getName]]
  set_dont_touch $pad
  estimate_parasitics -placement
  [ord::get_db_block] findInst [get_full_name $pad]
}

proc remove_pad {pad} {
  unset_dont_touch [get_cells [$pad getName]]
  set in [[$pad findITerm A] getNet]
  set out [[$pad findITerm X] getNet]
  foreach iterm [load_pins $out] {
    set load [get_cells [[$iterm getInst] getName]]
    unset_dont_touch $load
    $iterm disconnect
    $iterm connect $in
    set_dont_touch $load
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
}

# One sink on each distinct leaf among those within 3 ps of the first entry
# of a sorted list, at most four.
proc extreme_sinks {order} {
  set limit [expr {[lindex $order 0 0] + 0.003}]
  set found {}
  set leaves {}
  foreach entry $order {
    lassign $entry time iterm
    if {$time > $limit || [llength $found] == 4} break
    set leaf [[driver_of [$iterm getNet]] getInst]
    if {$leaf in $leaves} continue
    lappend leaves $leaf
    lappend found $iterm
  }
  return $found
}

# Greedy sizing of the buffers on the paths to a domain's earliest and latest
# sinks, with pad buffers in front of early subtrees when padding is set, and
# the largest sizes too when largest is set.
proc narrow_domain {domain sinks root padding {largest 0}} {
  set score [sink_score $sinks]
  set start $score
  set pads 0
  set moves 0
  for {set round 1} {$round <= 40} {incr round} {
    set order [lsort -real -index 0 [lmap sink $sinks {
      set time [late_time [lindex $sink 1]]
      if {$time eq ""} continue
      list $time [lindex $sink 0]
    }]]
    set earliest [extreme_sinks $order]
    set latest [extreme_sinks [lmap entry [lreverse $order] { list [expr {-[lindex $entry 0]}] [lindex $entry 1] }]]
    set best $score
    set best_move {}

    # The delay buffers after the root gate move every sink of the domain
    # alike. Sized on routed wires they put clk_fft's mean 0.023 ns later for
    # no gain in spread, so they are left to the insertion rounds.
    set chain [delay_chain $root]
    set candidates {}
    foreach iterm [concat $earliest $latest] {
      foreach inst [buffers_above $iterm $root] {
        if {$inst ni $chain} {
          lappend candidates $inst
        }
      }
    }
    foreach inst [lsort -unique $candidates] {
      set original [[$inst getMaster] getName]
      foreach cell [leaf_cells $original $largest] {
        if {$cell eq $original} continue
        resize $inst $cell
        set trial [sink_score $sinks]
        set grown [expr {[string match *_16 $cell] && ![string match *_16 $original]}]
        if {$grown && [lindex $trial 0] >= [lindex $best 0]} continue
        if {[better $trial $best $start]} {
          set best $trial
          set best_move [list resize $inst $cell]
        }
      }
      resize $inst $original
    }

    # Pads go before the largest early-only subtree above each earliest sink,
    # and before its own leaf, since a parent with early and late leaves
    # (clk_fft's u_in_stage leaves) cannot be padded as a whole.
    set points {}
    if {$padding} {
      foreach iterm $earliest {
        set above [buffers_above $iterm $root]
        set point ""
        foreach inst $above {
          if {[latest_below $inst] >= [lindex $score 2]} break
          set point $inst
        }
        foreach candidate [list $point [lindex $above 0]] {
          if {$candidate ne "" && $candidate ni $points} {
            lappend points $candidate
          }
        }
      }
    }
    foreach point $points {
      set pad [add_pad $domain $point sg13g2_buf_1]
      foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        resize $pad $cell
        set trial [sink_score $sinks]
        if {[better $trial $best $start]} {
          set best $trial
          set best_move [list pad $point $cell]
        }
      }
      remove_pad $pad
      estimate_parasitics -placement
    }

    if {![llength $best_move]} break
    lassign $best_move kind inst cell
    if {$kind eq "resize"} {
      resize $inst $cell
      puts [format "clock tree: %s round %d %s to %s, spread %.3f ns" $domain $round [$inst getName] $cell \
        [expr {[lindex $best 0] / 1000.0}]]
    } else {
      set pad [add_pad $domain $inst $cell]
      incr pads
      puts [format "clock tree: %s round %d pad %s %s before %s, spread %.3f ns" $domain $round [$pad getName] $cell \
        [$inst getName] [expr {[lindex $best 0] / 1000.0}]]
    }
    incr moves
    set score [sink_score $sinks]
  }
  puts [format "clock tree: %s narrowed from %.3f to %.3f ns in %d moves, %d pads" $domain \
    [expr {[lindex $start 0] / 1000.0}] [expr {[lindex $score 0] / 1000.0}] $moves $pads]
}
