source flow/clock_tree_queries.tcl
source flow/parasitics.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells $platform/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
  set cells $::env(CELL_LIB_DIR)
}
read_db $::env(STAGE).odb
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# TIMING ON EXTRACTED ROUTES
# Read exactly as the clock reports read the final database, so that the
# arrivals here match theirs. PARASITICS=placement times a clock-tree stage
# before routing, on the estimates that the clock tree hook balances on.
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set parasitics extracted
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
load_parasitics $platform $parasitics

set block [ord::get_db_block]
set domain $::env(CLOCK_DOMAIN)

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Late arrival of the edge that the rising root edge makes at a pin, which
# is the falling one behind an odd count of inverters.
proc late {name {inverted 0}} {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq ""} {
    return -1
  }
  set time [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  expr {$time eq "" || abs($time) > 1e10 ? -1 : $time}
}

proc is_inverter {inst} {
  string match {sg13g2_inv_*} [[$inst getMaster] getName]
}

proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}
}

proc distance {from to} {
  lassign [$from getAvgXY] found x0 y0
  lassign [$to getAvgXY] found x1 y1
  um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# CLOCK PATHS
# Every stage from the root mux down to a sink pin: the cell that drives it,
# its output arrival, the fanout and routed length of the net it drives, and
# how far that driver stands from the next pin on the way.
set root_mux [dict get [clock_roots] $domain]
set root_gate ""
foreach iterm [[[$root_mux findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
    set root_gate [$iterm getInst]
  }
}

proc path_of {iterm} {
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set stages [linsert $stages 0 [list $inst $driver $net $iterm]]
    if {$inst eq $::root_mux} break
    if {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $stages
}

# The level-one gate of a sink, or "free" for a sink behind the root gate
# through buffers alone, with the buffer count above and below that gate.
proc branch_of {stages} {
  set gate free
  set side south
  set above 0
  set below 0
  set past_root 0
  foreach stage $stages {
    set inst [lindex $stage 0]
    if {$inst eq $::root_gate} {
      set past_root 1
      continue
    }
    if {!$past_root} continue
    if {[string match "${::domain}_channel*" [$inst getName]]} {
      set side north
    }
    if {[is_clock_gate $inst]} {
      set gate [$inst getName]
    } elseif {$gate eq "free"} {
      incr above
    } else {
      incr below
    }
  }
  list $gate $above $below $side
}

proc print_path {label iterm} {
  set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set stages [path_of $iterm]
  lassign [branch_of $stages] gate above below
  puts [format "path: %s %s late %.3f branch %s buffers %d above the gate %d below" \
    $label $sink [late $sink] $gate $above $below]
  set total 0.0
  set inverted 0
  foreach stage $stages {
    lassign $stage inst driver net next
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set out "[$inst getName]/[[$driver getMTerm] getName]"
    set length [routed_length $net]
    set total [expr {$total + $length}]
    lassign [$inst getLocation] x y
    puts [format "path:   %-52s %-16s at (%7.1f, %6.1f) out %.3f fanout %3d net %6.1f um reach %6.1f um" \
      [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [late $out $inverted] \
      [llength [load_pins $net]] $length [distance $driver $next]]
  }
  puts [format "path:   routed clock wire on the way %.1f um" $total]
}

# SINKS OF THE DOMAIN
set sinks {}
foreach inst [dict get [clock_domains] $domain] {
  lappend sinks [$inst findITerm CLK]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  foreach stage [path_of $iterm] {
    if {[lindex $stage 0] eq $root_mux} {
      lappend sinks $iterm
    }
  }
}

set timed {}
set branches [dict create]
foreach iterm $sinks {
  set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set time [late $sink]
  lappend timed [list $time $iterm]
  lassign [branch_of [path_of $iterm]] gate above below side
  dict lappend branches "$gate|$side" [list $time $above $below]
}
set timed [lsort -real -index 0 $timed]
puts [format "sinks: %s %d timed, late %.3f to %.3f ns" $domain [llength $timed] \
  [lindex $timed 0 0] [lindex $timed end 0]]

# BRANCHES
# The free branch and each level-one gate (copies apart): sinks, buffers
# above and below the gate, and late arrival.
dict for {gate entries} $branches {
  set times [lmap entry $entries { lindex $entry 0 }]
  set aboves [lmap entry $entries { lindex $entry 1 }]
  set belows [lmap entry $entries { lindex $entry 2 }]
  lassign [split $gate |] gate side
  set clock [expr {$gate eq "free" ? -1 : [late "$gate/CLK"]}]
  puts [format "branch: %-60s %-5s sinks %4d above %2d-%2d below %2d-%2d gate clock %6.3f late %.3f to %.3f mean %.3f" \
    $gate $side [llength $entries] [tcl::mathfunc::min {*}$aboves] [tcl::mathfunc::max {*}$aboves] \
    [tcl::mathfunc::min {*}$belows] [tcl::mathfunc::max {*}$belows] $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# SRAM LEAVES
# The buffer or inverter that drives each SRAM clock pin alone, with the
# arrival at its input and output of the edge that reaches the pin rising.
foreach inst [$block getInsts] {
  if {![string match sram_clock* [$inst getName]]} continue
  set out [lindex [output_nets $inst] 0]
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set loads [lmap iterm [load_pins $out] { format "%s %.3f" "[[$iterm getInst] getName]" \
    [late "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
  puts [format "sram leaf: %s %s in %.3f out %.3f loads %s" [$inst getName] [[$inst getMaster] getName] \
    [late "[$inst getName]/A" [is_inverter $inst]] [late "[$inst getName]/[[$output getMTerm] getName]"] \
    [join $loads ", "]]
}

# EARLIEST AND LATEST SINKS
set count 3
foreach entry [lrange $timed 0 [expr {$count - 1}]] {
  print_path earliest [lindex $entry 1]
}
foreach entry [lrange $timed end-[expr {$count - 1}] end] {
  print_path latest [lindex $entry 1]
}
if {[info exists ::env(CLOCK_PATH_SINKS)]} {
  foreach name [split $::env(CLOCK_PATH_SINKS)] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "path: asked $name not found"
      continue
    }
    set pin [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
    print_path asked [$inst findITerm $pin]
  }
}

# LEAVES AT THE SRAM HOOKUP
# The leaves that each SRAM clock pin could join, as they stood before the
# pins were hooked on: every non-inverted net of its gate's tree that drives
# registers, with the three registers of a split leaf counted back on it and
# the split buffer and SRAM pins left out. A leaf under 8 loads had room.
proc register_loads {net} {
  set loads {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend loads $iterm
    } elseif {[string match sram_clock* [$inst getName]]} {
      foreach moved [load_pins [lindex [output_nets $inst] 0]] {
        if {[is_register [$moved getInst]]} {
          lappend loads $moved
        }
      }
    }
  }
  return $loads
}

proc leaf_distance {net x y} {
  set shortest inf
  foreach iterm [concat [list [driver_of $net]] [register_loads $net]] {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set shortest [expr {min($shortest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $shortest
}

# As tree_nets, but stops at the buffers that split a leaf for an SRAM clock pin.
proc unsplit_tree_nets {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lappend found $entry
    lassign $entry net inversions
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || [string match sram_clock* [$inst getName]]} continue
      foreach out [output_nets $inst] {
        lappend pending [list $out [expr {$inversions + [is_inverter $inst]}]]
      }
    }
  }
  return $found
}

proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Non-inverted leaves of a gate's tree, each with its register loads.
proc leaves_of {gate} {
  set leaves {}
  foreach entry [unsplit_tree_nets [[$gate findITerm GCLK] getNet]] {
    lassign $entry net inversions
    set loads [register_loads $net]
    if {$inversions % 2 || ![llength $loads]} continue
    lappend leaves [list $net $loads]
  }
  return $leaves
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set gate $root_gate
  foreach stage [path_of $pin] {
    if {[is_clock_gate [lindex $stage 0]]} {
      set gate [lindex $stage 0]
    }
  }
  lassign [centre_of [$pin getBBox]] x y
  set roomy 0
  set nearest inf
  set nearest_roomy inf
  set leaves [leaves_of $gate]
  foreach leaf $leaves {
    lassign $leaf net loads
    set distance [leaf_distance $net $x $y]
    set nearest [expr {min($nearest, $distance)}]
    if {[llength $loads] < 8} {
      incr roomy
      set nearest_roomy [expr {min($nearest_roomy, $distance)}]
    }
  }
  set driver [[driver_of [$pin getNet]] getInst]
  puts [format "sram: %s under %s on %s, %d leaves, %d under 8 loads, nearest %.1f um, nearest under 8 %.1f um" \
    [$inst getName] [$gate getName] [$driver getName] [llength $leaves] $roomy [um $nearest] \
    [expr {$nearest_roomy == inf ? -1 : [um $nearest_roomy]}]]
}

# LEAF FILL
# Registers per leaf and the mean span (width plus height) of a leaf's
# registers, for the root gate's own tree and each gate behind it.
set gates [list $root_gate]
foreach name [lsort -unique [lmap key [dict keys $branches] { lindex [split $key |] 0 }]] {
  if {$name ne "free"} {
    lappend gates [$block findInst $name]
  }
}
foreach gate $gates {
  set fill [dict create]
  set span 0
  set registers {}
  set leaves [leaves_of $gate]
  foreach leaf $leaves {
    lassign $leaf net loads
    dict incr fill [llength $loads]
    set span [expr {$span + [tcl::mathop::+ {*}[span_of $loads]]}]
    lappend registers {*}$loads
  }
  lassign [span_of $registers] width height
  puts [format "leaves: %-60s %4d registers in %4d leaves (%s), leaf span %.1f um, part %.0f by %.0f um" [$gate getName] \
    [llength $registers] [llength $leaves] \
    [join [lmap count [lsort -integer [dict keys $fill]] { format %d:%d $count [dict get $fill $count] }] { }] \
    [um [expr {$span / [llength $leaves]}]] [um $width] [um $height]]
}
