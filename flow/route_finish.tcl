source [file dirname [info script]]/clock_tree_queries.tcl

set domains [clock_domains]
set gates [root_gates]

# Timing sees the extracted routes only once they are read back as SPEF.
proc annotate_routes {} {
  set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# CLOCK INSERTION ON ROUTED WIRES
# The clock tree hook balances the trees on estimates that foretell
# extraction, but routing can still move a tree's midpoint off the target.
# Plain placement estimates had put the long clk_dsp tree 0.1 to 0.15 ns
# later than its extracted routes. Each round reads the extracted routes,
# moves every tree's midpoint to the target by adding or removing delay
# buffers after its root gate, and routes the changed nets again.
for {set round 1} {$round <= 2} {incr round} {
  annotate_routes
  report_insertion "routed $round" $domains
  set edits {}
  dict for {domain registers} $domains {
    set gate [dict get $gates $domain]
    set chain [delay_chain $gate]
    lassign [insertion $registers] mean earliest latest
    set step 0.095
    if {[llength $chain]} {
      set chain_out [get_pins [[lindex $chain end] getName]/X]
      set gate_out [get_pins [$gate getName]/GCLK]
      set step [expr {([get_property $chain_out arrival_max_rise] - [get_property $gate_out arrival_max_rise]) / [llength $chain]}]
    }
    set count [expr {round(($::env(CLOCK_INSERTION_TARGET) - ($earliest + $latest) / 2) / $step)}]
    set count [expr {max($count, -[llength $chain])}]
    if {$count != 0} {
      dict set edits $domain $count
    }
  }
  puts "clock tree: round $round changes $edits"
  if {![dict size $edits]} break

  global_route -start_incremental
  dict for {domain count} $edits {
    set gate [dict get $gates $domain]
    if {$count > 0} {
      for {set added 0} {$added < $count} {incr added} {
        add_delay $domain $gate
      }
    } else {
      set removed [lmap inst [lrange [delay_chain $gate] 0 [expr {-$count - 1}]] { $inst getName }]
      remove_buffers {*}$removed
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
}

# SKEW ON ROUTED WIRES
# The clock-tree stage's estimates put single leaves up to 0.01 ns off their
# extracted routes, which took clk_fft from 0.056 to 0.068 ns. The buffers on
# the paths to each domain's earliest and latest sinks are sized again on the
# extracted routes, without pad buffers, so that only the resized cells are
# placed and routed again. In a domain over its CLOCK_SKEW_TARGETS figure a
# buffer may also grow to the largest size where that narrows the domain.
# Without that, clk_fft kept 0.080 ns, since its latest FIFO word branch hung
# on an sg13g2_buf_8 driving 555 um. Grown in clk_dsp too, which met its
# figure anyway, such buffers cost power and changed how the tree's branches
# track each other across corners, so that the kit views' reference register
# missed the sign-off by 10.8 ps.
#
# Legalizing a grown buffer can lengthen the net of the gate that drives it.
# That put clk_cfg's correlation branch 0.05 ns later than the pass foresaw,
# so a second round judges the first on its own routes.
for {set round 1} {$round <= 2} {incr round} {
  annotate_routes
  global_route -start_incremental
  dict for {domain registers} $domains {
    set root [dict get $gates $domain]
    set sinks [domain_sinks $registers $root]
    set largest [expr {[lindex [sink_score $sinks] 0] > 1000 * [dict get $::env(CLOCK_SKEW_TARGETS) $domain]}]
    narrow_domain $domain $sinks $root 0 $largest
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
}
annotate_routes
report_insertion narrowed $domains

# SHIFT MODE
# Only shift times the scan chains and the crossings between the clock
# branches that scan_clk feeds in shift, so the routed repair times shift
# beside func. The first mode that is set takes over the stage's corners and
# drops the constraints read so far, so shift comes first, and func is read
# again with corners of its own and stays the mode of the stage's outputs.
# Capture is not added: read as a third mode, its port budgets lost the
# clock latency, and its timing follows func within a few picoseconds.
set constraints [file dirname $::env(CLOCK_TREE_SDC)]
set ::clock_tree_built 1
set_mode shift
read_sdc $constraints/shift.sdc
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
read_sdc $constraints/func.sdc

# TIMING ON ROUTED WIRES
# Setup and hold, SRAM inputs included, are repaired on the extracted routes
# by the router's own routed repair, in both modes.
source $::env(ROUTED_REPAIR_TCL)
annotate_routes
source [file dirname [info script]]/sram_slew.tcl
report_insertion repaired $domains
foreach mode {shift func} {
  set_mode $mode
  puts "route finish: $mode"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
