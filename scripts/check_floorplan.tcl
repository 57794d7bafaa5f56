set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
source flow/clock_domains.tcl
source scripts/spare_queries.tcl

set block [ord::get_db_block]
set failures 0
set used [read_used_spares]

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Boxes are lists {x0 y0 x1 y1} in database units.
proc bounds {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

set core_rect [$block getCoreArea]
set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die_rect [$block getDieArea]
set die [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_area [box_area $core]

# The placeable cells, without fill, taps and decaps.
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match {sg13g2_decap*} [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [cell_area $inst]}]
}

# STARTING UTILIZATION
# Judged on the floorplan's DEF (STAGE=floorplan); the placed DEF gets the
# rest of the checks.
# The spare cells, which placement adds, count from the placed DEF.
if {$::env(STAGE) eq "floorplan"} {
  set cell_area 0.0
  foreach inst [standard_cells] {
    set cell_area [expr {$cell_area + [cell_area $inst]}]
  }
  set spare_area 0.0
  set spare_count 0
  set placed [open $::env(SPARES_DEF)]
  while {[gets $placed line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)} $line - name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr spare_count
    }
  }
  close $placed
  check {$spare_count > 0} "$spare_count spare cells in the placed DEF"
  set cell_area [expr {$cell_area + $spare_area}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  check {abs($utilization - 53.0) <= 1.0} [format "utilization %.1f%% at the start, macros included (53 +-1)" $utilization]
  set die_width [um [expr {$die_x1 - $die_x0}]]
  set die_height [um [expr {$die_y1 - $die_y0}]]
  set outline_path [expr {[info exists ::env(OUTLINE_MK)] ? $::env(OUTLINE_MK) : "flow/outline.mk"}]
  set outline_channel [open $outline_path]
  set outline [read $outline_channel]
  close $outline_channel
  foreach {name box} [list DIE_AREA [list $die_x0 $die_y0 $die_x1 $die_y1] CORE_AREA [list $core_x0 $core_y0 $core_x1 $core_y1]] {
    if {![regexp -line "^export $name = (.*)\$" $outline - derived]} {
      error "no $name in $outline_path"
    }
    set same [expr {[llength $derived] == 4}]
    foreach value $derived coordinate $box {
      set same [expr {$same && abs([ord::microns_to_dbu $value] - $coordinate) <= 1}]
    }
    check {$same} [format "%s %s as flow/outline.mk derives (%s)" [string tolower [lindex [split $name _] 0]] \
      [join [lmap value $box { format %.2f [um $value] }] " "] $derived]
  }
  check {abs($die_width / $die_height - 2.0) < 0.01} [format "die %.1f x %.1f um, aspect 2:1" $die_width $die_height]
  puts [format "check: core %.1f x %.1f um, cells %.0f um2 (spares %.0f), macros %.0f um2" [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $cell_area $spare_area $macro_area]
  if {$failures} {
    exit 1
  }
  exit 0
}

# ROUTED LAYOUT
# A routed, filled layout (STAGE=routed, such as a metal-only change's) keeps
# the floorplan of its release, whose starting utilization is judged there.
# Its fill cells count in no area below, as in a placed layout.
if {$::env(STAGE) eq "routed"} {
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr fill
    }
  }
  check {$fill > 0} "routed layout with $fill fill cells, left out of the areas below"
}

# MACROS
proc macro {suffix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${suffix}*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro named *$suffix*"
}

set north [lmap suffix {ce_ram0 ce_ram1 ps_ram0} { macro $suffix }]
set middle [lmap suffix {ce_ram2 ps_ram1 ps_ram2} { macro $suffix }]
set south [lmap suffix {sb_ram0 sb_ram1} { macro $suffix }]
check {[llength $macros] == 8} "eight macros ([llength $macros])"

foreach inst $north {
  set box [bounds $inst]
  check {[$inst getOrient] eq "R0" && $core_y1 - [lindex $box 3] < [ord::microns_to_dbu 3.78]} \
    "[$inst getName] in the north row at the north edge, R0 ([$inst getOrient])"
}
foreach inst $middle {
  check {[$inst getOrient] eq "MX" && [lindex [bounds $inst] 1] == [lindex [bounds [lindex $middle 0]] 1]} \
    "[$inst getName] in the middle row, MX ([$inst getOrient])"
}
foreach inst $south {
  check {[$inst getOrient] eq "MX" && [lindex [bounds $inst] 1] == $core_y0} \
    "[$inst getName] at the south edge, MX ([$inst getOrient])"
}
lassign [lmap inst $north { lindex [bounds $inst] 0 }] first second third
check {$first < $second && $second < $third} "north row west to east: ce_ram0, ce_ram1, ps_ram0"
lassign $middle ce_ram2 ps_ram1 ps_ram2
set channel_x0 [lindex [bounds $ce_ram2] 2]
set channel_x1 [lindex [bounds $ps_ram1] 0]
check {[um [expr {$channel_x1 - $channel_x0}]] >= 200.0 && [lindex [bounds $ps_ram2] 0] > $channel_x1} \
  [format "middle row west to east with a channel of %.0f um (200 at least)" [um [expr {$channel_x1 - $channel_x0}]]]
dict for {port mux} [clock_roots] {
  set x [lindex [bounds $mux] 0]
  check {$x > $channel_x0 && $x < $channel_x1} "root of $port under the channel"
}

# Macros inside the core, on the manufacturing grid and apart from each other.
set grid [ord::microns_to_dbu 0.005]
foreach inst $macros {
  lassign [bounds $inst] x0 y0 x1 y1
  set legal [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  set legal [expr {$legal && $x0 % $grid == 0 && $y0 % $grid == 0}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [bounds $inst] [bounds $other]]} {
      set legal 0
    }
  }
  check $legal "[$inst getName] inside the core, on grid, overlapping nothing"
}

# HALOS
# No standard cell closer than 20 um to a macro.
set halo [ord::microns_to_dbu 20.0]
set intruders 0
set cells [standard_cells]
foreach inst $macros {
  set keep_out [grown [bounds $inst] [expr {$halo - 1}]]
  foreach cell $cells {
    if {[overlaps $keep_out [bounds $cell]]} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no standard cell within 20 um of a macro ($intruders)"

# BAND DENSITY
# Cell area over the free area of a band, macros and halos taken out. The band
# below the middle row and the band between the rows should be alike.
proc band_density {band cells macros} {
  set free [box_area $band]
  foreach inst $macros {
    set blocked [grown [bounds $inst] [ord::microns_to_dbu 20.0]]
    if {[overlaps $band $blocked]} {
      set free [expr {$free - [box_area [intersection $band $blocked]]}]
    }
  }
  lassign $band x0 y0 x1 y1
  set used 0.0
  foreach cell $cells {
    lassign [bounds $cell] cell_x0 cell_y0 cell_x1 cell_y1
    set y [expr {($cell_y0 + $cell_y1) / 2}]
    if {$y >= $y0 && $y < $y1} {
      set used [expr {$used + [cell_area $cell]}]
    }
  }
  expr {$used / $free}
}
set middle_y0 [lindex [bounds $ce_ram2] 1]
set middle_y1 [lindex [bounds $ce_ram2] 3]
set north_y0 [lindex [bounds [lindex $north 0]] 1]
set south_band [band_density [list $core_x0 $core_y0 $core_x1 $middle_y0] $cells $macros]
set core_band [band_density [list $core_x0 $middle_y1 $core_x1 $north_y0] $cells $macros]
set whole_core [band_density $core $cells $macros]
foreach {name density} [list "south band" $south_band "core band" $core_band] {
  check {abs($density / $whole_core - 1.0) <= 0.2} [format "%s density %.2f, within 20%% of the core's %.2f" $name $density $whole_core]
}

# PINS
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMin] != $die_y0} {
      lappend off_edge [$bterm getName]
    }
  }
}
check {[llength $off_edge] == 0} "every signal pin on the south edge ([llength $off_edge] off: [lrange $off_edge 0 4])"
foreach bus {fft_data sb_data s_axi_wdata s_axi_rdata scan_in} {
  set previous -1
  set ascending 1
  for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
    set x [[lindex [$bterm getBPins] 0] getBBox]
    set x [$x xMin]
    if {$x <= $previous} {
      set ascending 0
    }
    set previous $x
  }
  check $ascending "$bus bits ascend from west to east"
}

# LAYERS
# Signals route on Metal2 to Metal5 by the flow's settings, signal pins stay
# at Metal5 or below, and nothing of the grid lies on TopMetal2.
set config_channel [open flow/config.mk]
set config [read $config_channel]
close $config_channel
check {[regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $config]} "signal routing up to Metal5 in flow/config.mk"
check {[regexp -line {^export MACRO_PLACE_HALO = 20 20$} $config]} "macro halo of 20 um in flow/config.mk"
set top_level [[[$block getDataBase] getTech] findLayer Metal5]
set too_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr too_high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr too_high
      }
    }
  }
}
check {$too_high == 0} "signal pins up to Metal5 and no supply on TopMetal2 ($too_high)"

# A routed layout's signal wires, read from the DEF's NETS section.
if {$::env(STAGE) eq "routed"} {
  set def [open $::env(LAYOUT_DEF)]
  set in_nets 0
  set high_wires 0
  set wire_lines 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {^\s*(\+ ROUTED|NEW) (\S+)} $line - - layer]} {
      incr wire_lines
      if {$layer in {TopMetal1 TopMetal2}} {
        incr high_wires
      }
    }
  }
  close $def
  check {$wire_lines > 0 && $high_wires == 0} "no signal wire above Metal5 ($high_wires of $wire_lines routed segments)"
}

# SCAN CHAINS
set domain_of {}
set occ_scan 0
set domains [clock_domains]
dict for {domain registers} $domains {
  foreach inst $registers {
    dict set domain_of [$inst getName] $domain
  }
}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of [$inst getName]] && ![string match spare_* [$inst getName]]} {
    incr occ_scan
  }
}
check {$occ_scan == 0} "no scan flop outside the three clock domains ($occ_scan)"

# The next link of a chain: the scan input or the scan_out port that a net
# reaches, through any buffers that placement put in, the delay cells of the
# routed layout's hold repair and the gate before scan_out.
proc next_link {net index} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set through [expr {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]}]
      if {[$iterm isInputSignal] && $through} {
        lappend pending {*}[output_nets [$iterm getInst]]
      }
    }
  }
  return ""
}

set in_chain {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set end ""
  while {[llength $chain] <= [llength $cells]} {
    set next [next_link $net $index]
    if {$next eq "port"} {
      set end "scan_out\[$index\]"
      break
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  set chain_domains [lsort -unique [lmap inst $chain { expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"} }]]
  check {$end ne "" && [llength $chain_domains] == 1 && $chain_domains ne "none"} \
    "chain $index from scan_in to scan_out, [llength $chain] registers in $chain_domains"
  if {[llength $chain]} {
    set last [lindex $chain end]
    check {[synchronizer_next_stage $last $domain_of] eq ""} "chain $index does not end on a synchronizer's first stage"
    dict lappend lengths [lindex $chain_domains 0] [llength $chain]
  }
  foreach inst $chain {
    dict incr in_chain [$inst getName]
  }
}
set scan_flops [llength [lmap inst $cells { if {[$inst findITerm SCD] ne "NULL" && (![string match spare_* [$inst getName]] || [dict exists $used [$inst getName]])} { set inst } else continue }]]
set spares_in_chains [llength [lmap name [dict keys $in_chain] { if {[string match spare_* $name] && ![dict exists $used $name]} { set name } else continue }]]
check {[dict size $in_chain] == $scan_flops && [lsort -unique [dict values $in_chain]] eq "1" && $spares_in_chains == 0} \
  "every scan flop but the unused spares in exactly one chain ([dict size $in_chain] of $scan_flops, $spares_in_chains unused spares)"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check {$spread <= 2} "chains of $domain balanced: $counts"
}

# SPARE CELLS
# Every module with the plan's cells, abutted in two rows, and the modules of
# the site plan, each within a module width of its site. Every spare that
# USED_SPARES does not list fixed, its inputs on its module's tie cells and
# its outputs open, no such spare flop in a clock domain, and every point of the rows within SPARE_RADIUS of a module, none
# of which stands in the channel, past its ends by SPARE_MOUTH, or in
# SPARE_KEEPOUT. A listed spare must be a fixed spare in use, and a listed
# flop must keep the plan's rules for its clock, reset and scan link.
proc config_value {config name} {
  if {![regexp -line "^export $name = (.*)\$" $config - value]} {
    error "no $name in flow/config.mk"
  }
  return $value
}
set modules [spare_modules]
set module_faults {}
set place_faults {}
dict for {number insts} $modules {
  lappend module_faults {*}[spare_module_faults $number $insts]
  lappend place_faults {*}[spare_place_faults $number]
}
check {[dict size $modules] > 0 && [llength $module_faults] == 0} \
  "[dict size $modules] spare modules of [spare_module_size] cells, a hold-delay cell in each ([llength $module_faults]: [lrange $module_faults 0 2])"
check {[llength $place_faults] == 0} "every spare in its place in its module ([llength $place_faults]: [lrange $place_faults 0 2])"
set plan [read_spare_plan]
set plan_faults [spare_plan_faults $modules $plan]
set largest_move [tcl::mathfunc::max 0 {*}[dict values [spare_plan_moves $modules $plan]]]
check {[llength $plan_faults] == 0} [format "the plan's %d spare modules, each under %.2f um from its site (largest move %.2f um) (%d: %s)" \
  [dict size $plan] [um [spare_module_width]] [um $largest_move] [llength $plan_faults] [lrange $plan_faults 0 2]]
set spare_faults {}
dict for {number insts} $modules {
  foreach inst $insts {
    if {[dict exists $used [$inst getName]]} continue
    foreach fault [spare_faults $inst $number] {
      lappend spare_faults "[$inst getName] $fault"
    }
    if {[dict exists $domain_of [$inst getName]]} {
      lappend spare_faults "[$inst getName] clocked in [dict get $domain_of [$inst getName]]"
    }
  }
}
set unused [expr {[dict size $used] ? "every spare but the [dict size $used] listed" : "every spare"}]
check {[llength $spare_faults] == 0} "$unused fixed and tied, none clocked ([llength $spare_faults]: [lrange $spare_faults 0 2])"

# Used spares
if {[dict size $used]} {
  set used_faults {}
  set flops {}
  dict for {name row} $used {
    set joins [lindex $row 1]
    foreach fault [used_spare_faults $name $joins] {
      lappend used_faults "$name $fault"
    }
    set inst [$block findInst $name]
    set register [expr {$joins eq "" ? "NULL" : [find_instance $joins]}]
    if {$inst ne "NULL" && [string match spare_* $name] && [is_spare_flop $inst] && $register ne "NULL" && [is_register $register]} {
      dict set flops $name $joins
    }
  }
  check {[llength $used_faults] == 0} \
    "every one of the [dict size $used] listed spares fixed and in use ([llength $used_faults]: [lrange $used_faults 0 2])"
  dict for {name joins} $flops {
    foreach rule [spare_flop_rules [$block findInst $name] $joins $domain_of] {
      lassign $rule pass message
      check {$pass} $message
    }
  }
}
set radius [config_value $config SPARE_RADIUS]
set reach [spare_reach $modules]
check {$reach <= $radius} [format "every point of the rows within %.1f um of a spare module (%s)" $reach $radius]
set mouth [ord::microns_to_dbu [config_value $config SPARE_MOUTH]]
set keep_outs [list [list $channel_x0 [expr {[lindex [bounds $ce_ram2] 1] - $mouth}] $channel_x1 [expr {[lindex [bounds $ce_ram2] 3] + $mouth}]]]
lappend keep_outs [lmap value [config_value $config SPARE_KEEPOUT] { ord::microns_to_dbu $value }]
set intruders 0
dict for {number insts} $modules {
  foreach inst $insts {
    foreach keep_out $keep_outs {
      if {[overlaps $keep_out [bounds $inst]]} {
        incr intruders
      }
    }
  }
}
check {$intruders == 0} "no spare in the channel, its mouths or the keep-out ($intruders)"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
