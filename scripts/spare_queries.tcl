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

proc is_tie_cell {inst} {
  string match {sg13g2_tie*} [[$inst getMaster] getName]
}

# What keeps a spare from being fixed and tied: a status other than FIRM, an
# input not driven by a tie cell of its own module, or an output that drives
# anything.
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
        lappend faults "$pin drives $loads loads"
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
