# SPARE CELL QUERIES
# Spare cells are named spare_MODULE_ROLE and their tie nets spare_MODULE_low_K.

proc spare_modules {} {
  set modules {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] - number]} {
      dict lappend modules $number $inst
    }
  }
  return $modules
}

# MODULE PLAN
# The cells of a module by role, in two rows from the west edge of flop_0,
# the lower row first.
proc spare_module_rows {} {
  list {flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 tie_low_0 sg13g2_tielo tie_low_1 sg13g2_tielo
     tie_high sg13g2_tiehi} \
    {inv_small sg13g2_inv_1 inv_large sg13g2_inv_4 buffer sg13g2_buf_8 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
     xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 tie_low_2 sg13g2_tielo
     tie_low_3 sg13g2_tielo tie_low_4 sg13g2_tielo delay sg13g2_dlygate4sd3_1}
}

proc spare_module_size {} {
  expr {[llength [concat {*}[spare_module_rows]]] / 2}
}

# What keeps a module from holding the plan's cells: a role missing, a cell
# of another kind, or a cell that the plan does not name.
proc spare_module_faults {number insts} {
  set plan [dict create {*}[concat {*}[spare_module_rows]]]
  set faults {}
  set found {}
  foreach inst $insts {
    regexp "^spare_${number}_(.*)\$" [$inst getName] - role
    set master [[$inst getMaster] getName]
    if {![dict exists $plan $role]} {
      lappend faults "[$inst getName] ($master) is no cell of the module"
    } elseif {[dict get $plan $role] ne $master} {
      lappend faults "[$inst getName] is $master, not [dict get $plan $role]"
    }
    dict set found $role 1
  }
  dict for {role master} $plan {
    if {![dict exists $found $role]} {
      lappend faults "spare_${number} has no $role ($master)"
    }
  }
  return $faults
}

# What keeps a module's cells from abutting as placed: a cell off its place
# in the two rows that start at flop_0.
proc spare_place_faults {number} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set anchor [$block findInst spare_${number}_flop_0]
  if {$anchor eq "NULL"} {
    return [list "spare_${number} has no flop_0 to place its cells from"]
  }
  lassign [$anchor getLocation] x0 y
  set faults {}
  foreach row [spare_module_rows] {
    set x $x0
    foreach {role master_name} $row {
      set master [$db findMaster $master_name]
      set inst [$block findInst spare_${number}_$role]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] inst_x inst_y
        if {$inst_x != $x || $inst_y != $y} {
          lappend faults [format "%s at (%.2f, %.2f) um, not at (%.2f, %.2f) in its module" [$inst getName] \
            [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
      }
      incr x [$master getWidth]
    }
    incr y [$master getHeight]
  }
  return $faults
}

proc spare_module_width {} {
  set width 0
  foreach row [spare_module_rows] {
    set row_width 0
    foreach {role master} $row {
      incr row_width [[[ord::get_db] findMaster $master] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  return $width
}

# SITE PLAN
# The planned modules, each by its number with the south-west corner of its
# box and the orientation of its lower row, from the plan that flow/config.mk
# names or SPARE_PLAN. Returns a dict of {x y orient} in database units.
proc read_spare_plan {} {
  if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    set path $::env(SPARE_PLAN)
  } else {
    set channel [open flow/config.mk]
    set config [read $channel]
    close $channel
    if {![regexp -line {^export SPARE_PLAN = \$\(PROJECT_DIR\)/(\S+)$} $config - path]} {
      error "no SPARE_PLAN in flow/config.mk"
    }
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set plan {}
  set header 0
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} continue
    if {$line eq "module,x_um,y_um,orient"} {
      set header 1
      continue
    }
    if {!$header || ![regexp {^([0-9]+),([0-9.]+),([0-9.]+),(N|FS)$} $line - number x y orient]} {
      error "$path: cannot read the line '$line'"
    }
    if {[dict exists $plan $number]} {
      error "$path: module $number is planned twice"
    }
    dict set plan $number [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [dict get {N R0 FS MX} $orient]]
  }
  if {![dict size $plan]} {
    error "$path plans no module"
  }
  return $plan
}

# The distance of each planned module from its site, in database units: the
# Manhattan distance between the south-west corners of its box as placed and
# as planned.
proc spare_plan_moves {modules plan} {
  set moves {}
  dict for {number insts} $modules {
    if {![dict exists $plan $number]} continue
    set x inf
    set y inf
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {min($x, [$box xMin])}]
      set y [expr {min($y, [$box yMin])}]
    }
    lassign [dict get $plan $number] plan_x plan_y
    dict set moves $number [expr {abs($x - $plan_x) + abs($y - $plan_y)}]
  }
  return $moves
}

# What keeps the layout from holding exactly the plan's modules: a planned
# module missing, a module that the plan does not name, one placed a module
# width or more from its site, or one on its planned row in another
# orientation.
proc spare_plan_faults {modules plan} {
  set block [ord::get_db_block]
  set bound [spare_module_width]
  set moves [spare_plan_moves $modules $plan]
  set faults {}
  dict for {number site} $plan {
    if {![dict exists $modules $number]} {
      lappend faults "spare_$number of the plan is missing"
    }
  }
  dict for {number insts} $modules {
    if {![dict exists $plan $number]} {
      lappend faults "spare_$number is not in the plan"
      continue
    }
    lassign [dict get $plan $number] plan_x plan_y plan_orient
    set move [dict get $moves $number]
    if {$move >= $bound} {
      lappend faults [format "spare_%s %.2f um from its site (%.2f, %.2f), not under %.2f" $number \
        [ord::dbu_to_microns $move] [ord::dbu_to_microns $plan_x] [ord::dbu_to_microns $plan_y] [ord::dbu_to_microns $bound]]
    }
    set anchor [$block findInst spare_${number}_flop_0]
    if {$anchor ne "NULL" && [lindex [$anchor getLocation] 1] == $plan_y && [$anchor getOrient] ne $plan_orient} {
      lappend faults "spare_${number}_flop_0 is [$anchor getOrient] on its planned row, not $plan_orient"
    }
  }
  return $faults
}

proc is_tie_cell {inst} {
  string match {sg13g2_tie*} [[$inst getMaster] getName]
}

# What keeps an unused spare from being fixed and tied: a status other than
# FIRM, an input not driven by a tie cell of its own module, or an output that
# drives anything.
proc spare_faults {inst number} {
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "placed [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "$pin open"
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![is_tie_cell $driver] || ![string match "spare_${number}_*" [$driver getName]]} {
        lappend faults "$pin on [$net getName], not on a tie cell of its module"
      }
    } elseif {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {[is_tie_cell $inst]} {
        foreach other [$net getITerms] {
          if {$other ne $iterm && ![string match "spare_${number}_*" [[$other getInst] getName]]} {
            lappend faults "$pin drives [[$other getInst] getName] outside its module"
          }
        }
        if {$loads > 8} {
          lappend faults "$pin drives $loads loads"
        }
      } elseif {$loads > 0} {
        lappend faults "$pin drives $loads loads, not listed as used"
      }
    }
  }
  return $faults
}

# The inputs of a spare, each with the value that its tie cell holds.
proc spare_ties {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set value "?"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set value [expr {[[$other getMTerm] getName] eq "L_LO" ? 0 : [[$other getMTerm] getName] eq "L_HI" ? 1 : "?"}]
      }
    }
    lappend ties "[[$iterm getMTerm] getName]=$value"
  }
  return $ties
}

# A bound on the Manhattan distance from any point of the rows to the nearest
# module's box, in um: the worst over points every 2 um and at the end of
# every row, at the row's centre line, plus half a step and half a row.
proc spare_reach {modules} {
  set block [ord::get_db_block]
  set boxes {}
  dict for {number insts} $modules {
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  set step [ord::microns_to_dbu 2]
  set worst 0
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set near {}
    foreach module $boxes {
      lassign $module mx0 my0 mx1 my1
      set dy [expr {max($my0 - $y, 0, $y - $my1)}]
      if {$dy <= [ord::microns_to_dbu 400]} {
        lappend near [list $mx0 $mx1 $dy]
      }
    }
    set xs {}
    for {set x $row_x0} {$x < $row_x1} {incr x $step} {
      lappend xs $x
    }
    lappend xs $row_x1
    foreach x $xs {
      set nearest inf
      foreach module $near {
        lassign $module mx0 mx1 dy
        set nearest [expr {min($nearest, max($mx0 - $x, 0, $x - $mx1) + $dy)}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  ord::dbu_to_microns [expr {$worst + $step / 2 + $height / 2}]
}

# USED SPARES
# A metal-only change lists the spares it uses in the file USED_SPARES, one
# row a cell: instance,function,joins. For a flop, joins names the register
# whose clock gate, domain reset and scan domain it follows. A gate has none.
proc read_used_spares {} {
  if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
    return {}
  }
  set path $::env(USED_SPARES)
  set channel [open $path]
  set lines [split [string map {"\r" ""} [read $channel]] "\n"]
  close $channel
  if {[lindex $lines 0] ne "instance,function,joins"} {
    error "$path does not start with the line instance,function,joins"
  }
  set used {}
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != 3 || [lindex $fields 0] eq ""} {
      error "$path: cannot read the row '$line'"
    }
    if {[dict exists $used [lindex $fields 0]]} {
      error "$path: [lindex $fields 0] is listed twice"
    }
    dict set used [lindex $fields 0] [lrange $fields 1 2]
  }
  if {![dict size $used]} {
    error "$path lists no spare"
  }
  return $used
}

# An instance by its name as the netlist writes it, or as DEF escapes it.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  }
  return $inst
}

proc is_spare_flop {inst} {
  string match {sg13g2_sdf*} [[$inst getMaster] getName]
}

# What keeps a listed spare from counting as used: a name that is no spare, a
# flop that joins no register or a gate that names one, a status other than
# FIRM, an open input, or outputs that drive nothing.
proc used_spare_faults {name joins} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_[0-9]+_} $name]} {
    return [list "is no spare of the layout"]
  }
  set faults {}
  if {[is_spare_flop $inst]} {
    set register [expr {$joins eq "" ? "NULL" : [find_instance $joins]}]
    if {$register eq "NULL" || ![string match {sg13g2_*df*} [[$register getMaster] getName]]} {
      lappend faults "is a flop that joins no register of the layout ('$joins')"
    }
  } elseif {$joins ne ""} {
    lappend faults "is no flop but joins $joins"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "placed [$inst getPlacementStatus]"
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "[[$iterm getMTerm] getName] open"
      }
    } elseif {$net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    lappend faults "listed as used, but its output drives nothing"
  }
  return $faults
}

# USED SPARE FLOPS
# The source behind an input pin, looking back through buffers, inverters and
# delay cells: {label inversions driver}, where the label is an input port, a
# cell's output pin, logic 0 or 1 from a tie cell, or nothing.
proc pin_source {iterm} {
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $inversions ""]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [list "logic 1" $inversions $inst]
    }
    if {$master eq "sg13g2_tielo"} {
      return [list "logic 0" $inversions $inst]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions $inst]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  list nothing $inversions ""
}

# The clock gate or root behind a clock pin, through the tree's buffers and
# inverters. A copy of a gate stands for the gate, since copies share its
# clock, enable and test enable.
proc clock_gate_behind {iterm roots} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [regsub {_copy[0-9]+$} [$inst getName] ""]
    }
    if {$inst in $roots} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A leaf net of a clock tree drives clock pins of registers and macros (and
# antenna diodes) alone. Returns {leaf loads}, where every input pin counts
# as one load against the library's default_max_fanout.
proc clock_leaf {net} {
  set leaf 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set sink [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp" || ([is_register $inst] && $pin eq "CLK")}]
    if {!$sink} {
      set leaf 0
    }
  }
  list $leaf [expr {$loads + [llength [$net getBTerms]]}]
}

# The next link of a scan chain from a net: {register INST} for the scan
# input that it reaches, {port NAME} for a scan_out port, or nothing, looking
# through buffers, inverters, delay cells and the gates before scan_out.
proc scan_successor {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list register [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set through [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]}]
      if {[$iterm isInputSignal] && $through} {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return {}
}

# The plan's rules for a used spare flop, each as {pass message}. The clock
# comes from a leaf within the fanout limit, behind the gate or free tree of
# the register it joins. Reset and scan enable come from that register's
# sources, and a link of a chain of its domain stands on either side.
# domain_of maps register names to clock domains.
proc spare_flop_rules {inst joins domain_of} {
  set register [find_instance $joins]
  set name [$inst getName]
  set rules {}
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "no domain"}]
  set register_domain "no domain"
  if {[dict exists $domain_of [$register getName]]} {
    set register_domain [dict get $domain_of [$register getName]]
  }

  # Clock
  set roots [dict values [clock_roots]]
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set gate [clock_gate_behind $clock $roots]
  set register_gate [clock_gate_behind [$register findITerm CLK] $roots]
  if {$net eq "NULL"} {
    set leaf 0
    set loads 0
    set net_name open
  } else {
    lassign [clock_leaf $net] leaf loads
    set net_name [$net getName]
  }
  set pass [expr {$gate ne "" && $gate eq $register_gate && $domain eq $register_domain && $domain ne "no domain" && $leaf && $loads <= 8}]
  lappend rules [list $pass [format "%s clock on %s %s (%d loads of 8) behind %s in %s, as %s (%s, %s)" \
    $name [expr {$leaf ? "leaf" : "non-leaf net"}] $net_name $loads [expr {$gate eq "" ? "no gate" : $gate}] $domain \
    $joins [expr {$register_gate eq "" ? "no gate" : $register_gate}] $register_domain]]

  # Reset
  lassign [pin_source [$inst findITerm RESET_B]] source inversions
  if {[$register findITerm RESET_B] eq "NULL"} {
    set register_source "logic 1"
    set register_inversions 0
  } else {
    lassign [pin_source [$register findITerm RESET_B]] register_source register_inversions
  }
  set pass [expr {$source eq $register_source && $inversions % 2 == $register_inversions % 2 && $source ni {nothing "logic 0"}}]
  lappend rules [list $pass [format "%s reset from %s through %d inverters, as %s (%s, %d)" \
    $name $source $inversions $joins $register_source $register_inversions]]

  # Scan
  lassign [pin_source [$inst findITerm SCE]] enable inversions
  lassign [pin_source [$register findITerm SCE]] register_enable register_inversions
  lassign [pin_source [$inst findITerm SCD]] before - before_inst
  set before_domain "no domain"
  if {$before_inst ne "" && [regexp {/Q$} $before] && [dict exists $domain_of [$before_inst getName]]} {
    set before_domain [dict get $domain_of [$before_inst getName]]
  } elseif {[string match {port scan_in*} $before]} {
    set before_domain $register_domain
  }
  set q_net [[$inst findITerm Q] getNet]
  lassign [scan_successor $q_net] after_kind after
  set after_domain "no domain"
  set after_name nothing
  if {$after_kind eq "register"} {
    set after_name "[$after getName]/SCD"
    if {[dict exists $domain_of [$after getName]]} {
      set after_domain [dict get $domain_of [$after getName]]
    }
  } elseif {$after_kind eq "port"} {
    set after_name "port $after"
    set after_domain $register_domain
  }
  set pass [expr {$enable eq $register_enable && $inversions % 2 == $register_inversions % 2 && $enable ni {nothing "logic 0" "logic 1"}}]
  set pass [expr {$pass && $before_domain eq $register_domain && $after_domain eq $register_domain && $register_domain ne "no domain"}]
  lappend rules [list $pass [format "%s scan enable from %s, as %s (%s), linked from %s (%s) to %s (%s)" \
    $name $enable $joins $register_enable $before $before_domain $after_name $after_domain]]
  return $rules
}
