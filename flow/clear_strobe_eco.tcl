source [file dirname [info script]]/clock_domains.tcl
source [file dirname [info script]]/../scripts/spare_queries.tcl

# RELEASE DATABASE
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

source [file dirname [info script]]/eco_route.tcl

# QUERIES

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The one load of a register output besides the scan path.
proc functional_load {net} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    error "[$net getName] has [llength $loads] functional loads, not one"
  }
  return [lindex $loads 0]
}

proc driver_inst {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  return [$driver getInst]
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# The net at the head of a chain of cells whose names match pattern, looking
# back through their A inputs.
proc chain_head {net pattern} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp $pattern [master_of [$driver getInst]]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The source that a tree or a hold repair repeats, through buffers and delay
# cells, and a clock tree's own source, through buffers and inverters.
proc tree_source {net} {
  chain_head $net {^sg13g2_(buf_[0-9]+|dlygate\w+)$}
}

proc clock_source {net} {
  chain_head $net {^sg13g2_(buf|inv)_[0-9]+$}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc microns {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

# The module, among those whose cells of the given roles are all free,
# nearest to the given instances in the sum of distances.
proc nearest_module {roles targets exclude} {
  set best ""
  set best_cost inf
  dict for {number insts} [spare_modules] {
    if {$number in $exclude} continue
    set free 1
    foreach role $roles {
      set inst [[ord::get_db_block] findInst spare_${number}_$role]
      if {$inst eq "NULL" || [llength [spare_faults $inst $number]]} {
        set free 0
      }
    }
    if {!$free} continue
    set anchor [[ord::get_db_block] findInst spare_${number}_[lindex $roles 0]]
    set cost 0
    foreach target $targets {
      set cost [expr {$cost + [distance $anchor $target]}]
    }
    if {$cost < $best_cost} {
      set best $number
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no spare module has $roles free"
  }
  return $best
}

# Of the nets that repeat source and drive a pin of that name, the nearest
# to inst with room for one more load under the fanout limit of eight.
proc nearest_branch {source pin inst} {
  set best ""
  set best_distance inf
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [input_loads $net]
    if {[llength $loads] + [llength [$net getBTerms]] >= 8} continue
    set drives 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq $pin && [is_register [$iterm getInst]]} {
        set drives 1
        break
      }
    }
    if {!$drives} continue
    if {$pin eq "CLK"} {
      if {[clock_source $net] ne $source} continue
      set only_registers 1
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register [$iterm getInst]]} {
          set only_registers 0
        }
      }
      if {!$only_registers} continue
    } elseif {[tree_source $net] ne $source} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set gap [distance [$driver getInst] $inst]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no branch of [$source getName] with room for a $pin pin"
  }
  return $best
}

# CHANGED REGISTERS AND GATES
# Case A: the clear strobes of u_axi_regs reach out_stage through one gate
# each. Case B: the term !config_busy, the AND of the request toggles'
# equality with !resend, reaches write_ready through one NOR.
set overrun_register [find_inst {u_out_stage.sb_overrun$_DFFE_PP0P_}]
set overrun_clear [find_net u_axi_regs.overrun_clear]
set drops_clear [find_net u_axi_regs.drops_clear]
set overrun_load [functional_load $overrun_clear]
set drops_load [functional_load $drops_clear]

set request [find_net u_axi_regs.config_request]
set acknowledge [find_net u_axi_regs.u_acknowledge_sync.q]
set resend [find_net u_axi_regs.resend]
set fft_up [find_net u_axi_regs.u_fft_reset_sync.q]
set fft_up_last [find_net u_axi_regs.fft_up_last]
set write_ready_register [find_inst {u_axi_regs.write_ready$_DFF_PP0_}]

set not_busy ""
set not_busy_load ""
foreach iterm [input_loads $request] {
  set compare [$iterm getInst]
  if {![string match sg13g2_xnor2_* [master_of $compare]]} continue
  if {[[$compare findITerm A] getNet] ni [list $request $acknowledge] || [[$compare findITerm B] getNet] ni [list $request $acknowledge]} continue
  foreach and_iterm [input_loads [pin_net $compare Y]] {
    set and_gate [$and_iterm getInst]
    if {![string match sg13g2_and2_* [master_of $and_gate]]} continue
    set other [pin_net $and_gate [expr {[[$and_iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    set inverter [driver_inst $other]
    if {![string match sg13g2_inv_* [master_of $inverter]] || [pin_net $inverter A] ne $resend} continue
    set not_busy [pin_net $and_gate X]
  }
}
if {$not_busy eq ""} {
  error "no AND of the request toggles' equality with !resend"
}
set ready_d [tree_source [pin_net $write_ready_register D]]
foreach iterm [input_loads $not_busy] {
  set gate [$iterm getInst]
  if {![string match sg13g2_nor2_* [master_of $gate]]} continue
  foreach next [input_loads [pin_net $gate Y]] {
    set output [[$next getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq $ready_d} {
      set not_busy_load $iterm
    }
  }
}
if {$not_busy_load eq ""} {
  error "[$not_busy getName] does not reach write_ready through a NOR"
}
set fft_down ""
foreach iterm [input_loads $fft_up] {
  if {[string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
    set fft_down [pin_net [$iterm getInst] Y]
  }
}
if {$fft_down eq ""} {
  error "no inverter of [$fft_up getName]"
}

foreach {name iterm} [list overrun_clear $overrun_load drops_clear $drops_load not_busy $not_busy_load] {
  puts "eco: $name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([master_of [$iterm getInst]])"
}

# SPARES
set strobe_roles {flop_0 nor2 inv_small inv_large aoi21 mux2}
set strobe_targets [list [driver_inst $overrun_clear] [driver_inst $drops_clear] [$overrun_load getInst] [$drops_load getInst]]
set strobe_module [nearest_module $strobe_roles $strobe_targets {}]
set hold_roles {inv_small aoi21}
set hold_targets [list [driver_inst $not_busy] [$not_busy_load getInst] [driver_inst $fft_up_last] [driver_inst $fft_down]]
set hold_module [nearest_module $hold_roles $hold_targets [list $strobe_module]]

foreach role $strobe_roles {
  set strobe($role) [find_inst spare_${strobe_module}_$role]
}
foreach role $hold_roles {
  set hold($role) [find_inst spare_${hold_module}_$role]
}
set flop $strobe(flop_0)

# The flop's clock, reset and scan enable follow sb_overrun's: a leaf of the
# same free clk_dsp tree, the clk_dsp domain reset and the scan enable, each
# on the nearest branch with room for one more load.
set clock_leaf [nearest_branch [clock_source [pin_net $overrun_register CLK]] CLK $flop]
set reset_branch [nearest_branch [tree_source [pin_net $overrun_register RESET_B]] RESET_B $flop]
set enable_branch [nearest_branch [tree_source [pin_net $overrun_register SCE]] SCE $flop]

# SCAN LINK
# The clk_dsp chain link A.Q to B.SCD that the flop lengthens least. Links
# into or out of a synchronizer stay as they are.
set registers [dict get [clock_domains] clk_dsp]
set in_domain {}
foreach register $registers {
  dict set in_domain $register 1
}
set link_from ""
set link_to ""
set link_cost inf
foreach next $registers {
  if {[$next findITerm SCD] eq "NULL" || [string match *sync* [$next getName]]} continue
  set scan_net [[$next findITerm SCD] getNet]
  if {$scan_net eq "NULL"} continue
  set driver [driver_of $scan_net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} continue
  set previous [$driver getInst]
  if {![dict exists $in_domain $previous] || [string match *sync* [$previous getName]]} continue
  set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
  if {$cost < $link_cost} {
    set link_from $previous
    set link_to $next
    set link_cost $cost
  }
}
if {$link_to eq ""} {
  error "no clk_dsp chain link"
}

puts [format "eco: strobe spares from module %s, %s um from the strobe registers" $strobe_module \
  [microns [distance $flop [driver_inst $overrun_clear]]]]
puts [format "eco: hold spares from module %s, %s um from write_ready" $hold_module \
  [microns [distance $hold(aoi21) $write_ready_register]]]
puts "eco: clock leaf [$clock_leaf getName], reset [$reset_branch getName], scan enable [$enable_branch getName]"
puts "eco: chain link [$link_from getName] to [$link_to getName], [microns $link_cost] um longer"

# CHANGE
# Spares and their tie nets are dont_touch against repair. The used cells and
# their tie nets are freed for the edit and held again after it.
global_route -start_incremental

set used [concat [lmap role $strobe_roles {set strobe($role)}] [lmap role $hold_roles {set hold($role)}]]
set held {}
foreach inst $used {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
}

set touched {}
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# Case A: clear_seen <= overrun_clear || drops_clear, and each strobe acts
# only while clear_seen is low.
set any_clear_n [new_net eco_any_clear_n]
set any_clear [new_net eco_any_clear]
set clear_seen [new_net eco_clear_seen]
set overrun_first [new_net eco_overrun_clear_first]
set drops_clear_n [new_net eco_drops_clear_n]
set drops_first [new_net eco_drops_clear_first]

rewire $strobe(nor2) A $overrun_clear
rewire $strobe(nor2) B $drops_clear
rewire $strobe(nor2) Y $any_clear_n
rewire $strobe(inv_small) A $any_clear_n
rewire $strobe(inv_small) Y $any_clear

rewire $flop D $any_clear
rewire $flop CLK $clock_leaf
rewire $flop RESET_B $reset_branch
rewire $flop SCE $enable_branch
rewire $flop SCD [pin_net $link_from Q]
rewire $flop Q $clear_seen
rewire $link_to SCD $clear_seen

# The mux's A1 stays on its tie, so its output is overrun_clear && !clear_seen.
rewire $strobe(mux2) A0 $overrun_clear
rewire $strobe(mux2) S $clear_seen
rewire $strobe(mux2) X $overrun_first
rewire [$overrun_load getInst] [[$overrun_load getMTerm] getName] $overrun_first

rewire $strobe(inv_large) A $drops_clear
rewire $strobe(inv_large) Y $drops_clear_n
rewire $strobe(aoi21) A1 $drops_clear_n
rewire $strobe(aoi21) A2 $drops_clear_n
rewire $strobe(aoi21) B1 $clear_seen
rewire $strobe(aoi21) Y $drops_first
rewire [$drops_load getInst] [[$drops_load getMTerm] getName] $drops_first

# Case B: write_ready is also held while fft_up_last && !fft_up, so the
# NOR takes !(config_busy || (fft_up_last && !fft_up)).
set busy [new_net eco_config_busy]
set not_held [new_net eco_config_not_held]
rewire $hold(inv_small) A $not_busy
rewire $hold(inv_small) Y $busy
rewire $hold(aoi21) A1 $fft_up_last
rewire $hold(aoi21) A2 $fft_down
rewire $hold(aoi21) B1 $busy
rewire $hold(aoi21) Y $not_held
rewire [$not_busy_load getInst] [[$not_busy_load getMTerm] getName] $not_held

foreach object $held {
  $object setDoNotTouch 1
}

route_touched_nets [lsort -unique $touched] $reports

# USED SPARES
set list [open $::env(ECO_USED) w]
puts $list "instance,function,joins"
set functions [dict create \
  flop_0 u_out_stage.clear_seen \
  nor2 "!(overrun_clear || drops_clear)" \
  inv_small "overrun_clear || drops_clear" \
  mux2 u_out_stage.overrun_clear_first \
  inv_large "!drops_clear" \
  aoi21 u_out_stage.drops_clear_first]
foreach role $strobe_roles {
  set joins [expr {$role eq "flop_0" ? [$overrun_register getName] : ""}]
  puts $list "[$strobe($role) getName],[dict get $functions $role],$joins"
}
puts $list "[$hold(inv_small) getName],u_axi_regs.config_busy,"
puts $list "[$hold(aoi21) getName],!u_axi_regs.config_hold,"
close $list

write_db $::env(ECO_OUT)
