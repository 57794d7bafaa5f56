source [file dirname [info script]]/clock_tree_queries.tcl

set block [ord::get_db_block]

# ESTIMATES
# The steps below time the tree on estimates that foretell extraction, since
# the plain placement estimates put the long trunks up the channel 0.03 to
# 0.05 ns a net later than their routes, and the branches north of the row
# arrived early once routed.
if {[info exists ::env(ESTIMATE_SETTINGS_TCL)]} {
  source $::env(ESTIMATE_SETTINGS_TCL)
}
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf of its own gate's tree. The nearest
# non-inverted leaf that drives registers gives the place: a copy of its
# driver, on the same input net and beside it, drives the SRAM pin alone, so
# the macro keeps the depth and polarity of the registers around it. Hanging
# the pin on a full leaf through an extra buffer instead made the macro and
# three registers the latest sinks of clk_dsp by 0.13 to 0.18 ns. The copy's
# drive strength is then chosen so that the pin arrives nearest the mean of
# the gate's registers, since one macro pin loads a leaf far less than eight
# registers do.
set sram_leaves {}
set leaf_count 0
foreach entry $::sram_clock_pins {
  lassign $entry pin driver
  lassign [centre_of [$pin getBBox]] x y
  set nearest ""
  set nearest_distance inf
  foreach candidate [tree_nets [$driver getNet]] {
    lassign $candidate net inversions
    if {$inversions % 2 || ![drives_registers $net]} continue
    set leaf_driver [driver_of $net]
    if {$leaf_driver eq "" || ![is_buffer [$leaf_driver getInst]]} continue
    set distance [distance_to $net $x $y]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {$nearest eq ""} {
    error "clock tree: no leaf of the tree can take $name"
  }
  set leaf_driver [[driver_of $nearest] getInst]
  incr leaf_count

  # The net takes a name of its own, since a netlist cannot name a cell and a wire alike.
  set leaf [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_$leaf_count]
  [$leaf findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_net_$leaf_count]
  $net setSigType CLOCK
  [lindex [lmap iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $net
  $pin connect $net
  $leaf setLocation {*}[$leaf_driver getLocation]
  $leaf setPlacementStatus PLACED
  lappend sram_leaves [list $leaf $name [clocked_registers [$driver getNet]] [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
}
detailed_placement
estimate_parasitics -placement

foreach entry $sram_leaves {
  lassign $entry leaf name registers leaf_net distance
  lassign [insertion $registers] target
  set best ""
  set best_error inf
  foreach cell [leaf_cells [[$leaf getMaster] getName]] {
    replace_cell [$leaf getName] $cell
    set error [expr {abs([get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  replace_cell [$leaf getName] $best
  set_dont_touch [get_cells [$leaf getName]]
  set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
  puts [format "clock tree: %s on %s %s beside the driver of %s, %.1f um away, at %.3f ns against its gate's mean of %.3f ns" \
    $name [$leaf getName] $best $leaf_net $distance $arrival $target]
}
detailed_placement
estimate_parasitics -placement

# FREE REGISTERS
# The ungated registers hang on subtrees of their root tree that the tree
# builder pads to meet the clock gates rather than the registers behind them.
# Those north of the row (the delay-line pointers and the carrier LLR register
# of clk_dsp) arrived 0.04 ns ahead of the gated registers there on average
# once routed, and first in the domain, and some free leaves of clk_fft came
# last. Every buffer whose sinks are free registers alone takes, from the top
# of its subtree down, the drive strength of its kind that gives the sinks on
# its side of the row the smallest spread, and of those the one that brings
# its registers nearest the mean of the gated registers there. A buffer sized
# for its own registers alone moved the gated branches that share its input
# net, which widened clk_dsp by 0.03 ns. The spread is taken on one side
# because the branch through the channel, still to be sized below, set the
# spread of the whole domain and hid the free leaves.
proc free_registers {net} {
  set registers {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $inst
    } elseif {[is_buffer $inst] && ![string match sram_clock* [$inst getName]]} {
      set below [free_registers [lindex [output_nets $inst] 0]]
      if {$below eq "none"} {
        return none
      }
      lappend registers {*}$below
    } else {
      return none
    }
  }
  return $registers
}

# Sizes a buffer for the smallest spread of the sinks on its side, and of
# equal spreads for its registers nearest the target (the side's mean where
# the target is empty), within the clock slew bound.
proc size_on_side {inst registers side_registers target} {
  set best [[$inst getMaster] getName]
  set best_score {inf inf}
  set slew_bound [expr {max($::skew_pass_slew, [worst_sink_slew $registers])}]
  foreach cell [leaf_cells $best] {
    replace_cell [$inst getName] $cell
    if {[worst_sink_slew $registers] > $slew_bound + 1e-6} continue
    lassign [insertion $side_registers] mean earliest latest
    if {$target ne ""} {
      set mean $target
    }
    set score [list [expr {round(($latest - $earliest) * 1000)}] \
      [expr {abs([lindex [insertion $registers] 0] - $mean)}]]
    if {[lindex $score 0] < [lindex $best_score 0] ||
        [lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1]} {
      set best $cell
      set best_score $score
    }
  }
  replace_cell [$inst getName] $best
  set_dont_touch [get_cells [$inst getName]]
  list $best $best_score
}

proc balance_free {inst target domain side side_registers} {
  unset_dont_touch [get_cells [$inst getName]]
  set net [lindex [output_nets $inst] 0]
  set registers [free_registers $net]
  lassign [insertion $registers] before
  lassign [size_on_side $inst $registers $side_registers $target] best best_score
  puts [format "clock tree: %s %d free registers %s of the row below %s, %s, from %.3f to %.3f ns against %.3f ns gated, spread %.3f ns on that side" \
    $domain [llength $registers] $side [$inst getName] $best $before [lindex [insertion $registers] 0] $target \
    [expr {[lindex $best_score 0] / 1000.0}]]
  foreach iterm [load_pins $net] {
    if {[is_buffer [$iterm getInst]]} {
      balance_free [$iterm getInst] $target $domain $side $side_registers
    }
  }
}

# GATE BRANCHES
# The tree builder times each gate's subtree and the root tree above it
# apart, and the gates' branches ended up to 0.05 ns apart on one side of the
# row (clk_fft: the correlator copies early, the FIFO word copies late). The
# buffer that a gate drives alone takes the drive strength that gives the
# sinks on its side the smallest spread, and of those the one that brings the
# gate's registers nearest their mean. The gates furthest from that mean go
# first.
proc balance_gates {domain side gates side_registers} {
  lassign [insertion $side_registers] side_mean
  set order {}
  foreach gate $gates {
    set loads [load_pins [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
    set registers [clocked_registers [[$gate findITerm GCLK] getNet]]
    lappend order [list [expr {abs([lindex [insertion $registers] 0] - $side_mean)}] $gate [[lindex $loads 0] getInst] $registers]
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry offset gate top registers
    lassign [size_on_side $top $registers $side_registers ""] best best_score
    puts [format "clock tree: %s gate %s %s of the row, %s %s, %d registers %.3f ns off the mean before, spread %.3f ns on that side" \
      $domain [$gate getName] $side [$top getName] $best [llength $registers] $offset [expr {[lindex $best_score 0] / 1000.0}]]
  }
}

set domains [clock_domains]
dict for {domain gate} [root_gates] {
  set north_nets {}
  foreach channel [$block getInsts] {
    if {[string match ${domain}_channel* [$channel getName]]} {
      set north_nets [lmap entry [tree_nets [[$channel findITerm X] getNet]] { [lindex $entry 0] getName }]
    }
  }
  set gated [dict create south {} north {}]
  set gate_branches [dict create south {} north {}]
  set tops {}
  foreach entry [tree_nets [[$gate findITerm GCLK] getNet]] {
    set net [lindex $entry 0]
    set side [expr {[$net getName] in $north_nets ? "north" : "south"}]
    set free [free_registers $net]
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        dict lappend gated $side {*}[clocked_registers [[$inst findITerm GCLK] getNet]]
        dict lappend gate_branches $side $inst
      } elseif {$free eq "none" && [is_buffer $inst] && ![string match sram_clock* [$inst getName]] &&
                [free_registers [lindex [output_nets $inst] 0]] ne "none"} {
        lappend tops [list $inst $side]
      }
    }
  }
  set sides $gated
  foreach top $tops {
    lassign $top inst side
    dict lappend sides $side {*}[free_registers [lindex [output_nets $inst] 0]]
  }

  # Each buffer is sized before those below it, so a second pass sizes it
  # again once they are. With the leaves held to the slew bound, one pass left
  # the clk_fft parent of the u_in_stage leaves at sg13g2_buf_16.
  foreach pass {1 2} {
    foreach top $tops {
      lassign $top inst side
      if {[llength [dict get $gated $side]]} {
        balance_free $inst [lindex [insertion [dict get $gated $side]] 0] $domain $side [dict get $sides $side]
      }
    }
  }

  dict for {side gates} $gate_branches {
    if {[llength $gates]} {
      balance_gates $domain $side $gates [dict get $sides $side]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# BRANCHES THROUGH THE CHANNEL
# The tree builder balances a root tree's branch up the channel against its
# branches south of the row on its own wire model, which leaves the north
# sinks early or late as a group. The channel buffer and the buffers that
# follow it one to one, before the branch first divides, take the drive
# strengths that give their domain the smallest spread, and of those the ones
# that bring the sinks north of the row nearest the domain's mean. One buffer
# alone moved the clk_fft branch in steps of about 0.07 ns. The channel
# buffers, held FIRM through the tree builder, are freed again, because a
# larger cell can overlap its neighbour until it is legalized.
proc size_chain {chain registers north} {
  if {![llength $chain]} {
    lassign [insertion $registers] mean earliest latest
    return [list [expr {round(($latest - $earliest) * 1000)}] [expr {abs([lindex [insertion $north] 0] - $mean)}] {}]
  }
  set best [list inf inf {}]
  set inst [lindex $chain 0]
  foreach cell [leaf_cells [[$inst getMaster] getName]] {
    replace_cell [$inst getName] $cell
    lassign [size_chain [lrange $chain 1 end] $registers $north] spread offset cells
    if {$spread < [lindex $best 0] || $spread == [lindex $best 0] && $offset < [lindex $best 1]} {
      set best [list $spread $offset [concat $cell $cells]]
    }
  }
  return $best
}

dict for {domain registers} [clock_domains] {
  foreach channel [$block getInsts] {
    if {![string match ${domain}_channel* [$channel getName]]} continue
    set chain [list $channel]
    while {1} {
      set loads [load_pins [lindex [output_nets [lindex $chain end]] 0]]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    lassign [insertion $registers] mean earliest latest
    set before [expr {$latest - $earliest}]
    set north [clocked_registers [lindex [output_nets $channel] 0]]
    lassign [size_chain $chain $registers $north] spread offset cells
    foreach inst $chain cell $cells {
      replace_cell [$inst getName] $cell
      set_dont_touch [get_cells [$inst getName]]
      $inst setPlacementStatus PLACED
    }
    puts [format "clock tree: %s channel branch %s, spread %.3f ns, was %.3f ns, north %.3f ns off the mean" $domain \
      [join [lmap inst $chain cell $cells { format "%s %s" [$inst getName] $cell }] ", "] [expr {$spread / 1000.0}] $before $offset]
  }
}
detailed_placement
estimate_parasitics -placement

# EARLIEST AND LATEST SINKS
# On the placement of the integrated design the sizing above left whole free
# subtrees of clk_dsp 0.10 ns ahead of the gated registers, and free leaves of
# clk_fft at both ends of the domain, because no size of a buffer reaches that
# far and each buffer was sized once, from the top down. Each round now takes
# the earliest and the latest sink of a domain and tries every size of every
# buffer on their two paths, and a pad buffer in front of the largest subtree
# on the earliest path that lies wholly before the domain's mean. The move
# that narrows the domain most is kept, with the smallest spread of arrivals
# around the mean as the tie-break, until no move helps. A move may not put
# the domain's mean more than 0.02 ns later than it was before the first
# round, because shrinking a trunk buffer to gain a picosecond of spread
# added 0.5 ns of insertion to clk_dsp.
set gates [root_gates]
dict for {domain registers} [clock_domains] {
  set root [dict get $gates $domain]
  narrow_domain $domain [domain_sinks $registers $root] $root 1
}
detailed_placement
estimate_parasitics -placement

# SCAN CLOCK INPUT
# scan_clk reaches the three root muxes through the small buffer that port
# buffering gave it, which made shift and capture arrive about 0.23 ns later
# than the functional clocks. A strong buffer, kept from later sizing, halves
# that, and what is left is mostly the muxes' slower scan input.
set scan_clock_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
replace_cell [$scan_clock_buffer getName] sg13g2_buf_8
set_dont_touch [get_cells [$scan_clock_buffer getName]]

# SCAN PORT BUFFERS
# Port buffering skips inputs under case analysis and the outputs that scan
# stitching added, so the scan inputs reach the first flop of each chain over
# a bare wire and the scan outputs hang on their AND gates. Each scan port
# gets a buffer at its pin, kept from the repairs, which would take it out
# again.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
  lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y + [ord::microns_to_dbu 4.0]}]]]
  set buffer [insert_buffer -net [string map {[ \\[ ] \\]} [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_4 \
    -location $location -buffer_name scan_port -net_name scan_port]
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement

# SCAN ENABLE INTO THE CLOCK CONTROLLERS
# Functional timing holds scan_en constant, so the repairs buffer it for
# fanout alone, and its path to the controllers' synchronizers became a
# chain of a dozen small cells, 4 ns against the 6 ns bound into clk_fft in
# shift. Both synchronizers take scan_en from a buffer of their own on the
# port's net, kept from the repairs.
set scan_en_net [[$block findBTerm scan_en] getNet]
set controller_pins {}
set controller_x 0
set controller_y 0
foreach inst [$block getInsts] {
  if {![string match {u_occ_*.u_scan_en_sync.meta*} [$inst getName]]} continue
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  set inversions 0
  while {$net ne $scan_en_net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      error "clock tree: [$inst getName] does not take scan_en through buffers"
    }
    incr inversions [string match {sg13g2_inv_*} [[[$driver getInst] getMaster] getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    error "clock tree: [$inst getName] takes scan_en inverted"
  }
  $iterm disconnect
  $iterm connect $scan_en_net
  lappend controller_pins [get_pins [string map {[ \\[ ] \\] $ \\$} "[$inst getName]/D"]]
  lassign [centre_of [$iterm getBBox]] x y
  set controller_x [expr {$controller_x + $x}]
  set controller_y [expr {$controller_y + $y}]
}
if {[llength $controller_pins] != 2} {
  error "clock tree: found [llength $controller_pins] scan_en synchronizers, not 2"
}
set location [list [ord::dbu_to_microns [expr {$controller_x / 2}]] [ord::dbu_to_microns [expr {$controller_y / 2}]]]
set buffer [insert_buffer -net [$scan_en_net getName] -load_pins $controller_pins -buffer_cell sg13g2_buf_4 \
  -location $location -buffer_name scan_en_controllers -net_name scan_en_controllers]
set_dont_touch $buffer
puts "clock tree: scan_en reaches the controller synchronizers through [get_full_name $buffer] at $location um"
detailed_placement
estimate_parasitics -placement

# INSERTION
# The three trees share scan_clk in shift, so their registers must all lie in
# one window around a common insertion. The target is the larger of
# CLOCK_INSERTION_TARGET and the midpoint of the slowest tree, and each
# faster tree gets buffers between its root gate and its tree until its
# midpoint reaches the target.
report_insertion built $domains

set target $::env(CLOCK_INSERTION_TARGET)
dict for {domain registers} $domains {
  lassign [insertion $registers] mean earliest latest
  set target [expr {max($target, ($earliest + $latest) / 2)}]
}
puts [format "clock tree: target insertion %.3f ns" $target]

set gates [root_gates]
dict for {domain registers} $domains {
  set gate [dict get $gates $domain]
  set added 0
  while {$added < 40} {
    lassign [insertion $registers] mean earliest latest
    if {($earliest + $latest) / 2 > $target - 0.04} break
    add_delay $domain $gate
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts "clock tree: $domain delayed by $added buffers after its root gate"
}
report_insertion balanced $domains

# ELECTRICAL REPAIR
# The gates and their copies move with their registers, so a scan-enable net
# that the placement repairs had buffered can now run across the die (an
# sg13g2_inv_1 drove a gate 1,200 um away with 305 fF at the sign-off). The
# design repairs run again with the flow's margins before timing repair.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_insertion repaired $domains
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
