# SRAM INPUT SLEW
# The SRAMs' inputs allow 0.5952 ns of slew at the slow corner, against 2.5 ns
# for the cells, and the routed repair checks them only against that limit on
# its own extraction. Sign-off read an inverter that drives 270 um into
# ce_ram1 A_DIN[14] at 0.609 ns, where the flow's extraction gave 0.543 ns.
# So every SRAM input over the limit less SLEW_MARGIN gets its driver sized up
# a step, and only those nets are routed again.
set limit [expr {$::env(SRAM_PIN_SLEW) * (1 - $::env(SLEW_MARGIN) / 100.0)}]

proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return ""
  }
  foreach step {2 4 8 16} {
    set larger [[ord::get_db] findMaster ${family}_[expr {$size * $step}]]
    if {$larger ne "NULL"} {
      return [$larger getName]
    }
  }
  return ""
}

proc slow_sram_drivers {limit} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set driver [driver_of $net]
      if {$slew <= $limit || $driver eq ""} continue
      dict set drivers [[$driver getInst] getName] [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
  return $drivers
}

for {set round 1} {$round <= 2} {incr round} {
  set drivers [slow_sram_drivers $limit]
  puts "sram slew: round $round, [dict size $drivers] drivers over [format %.3f $limit] ns"
  if {![dict size $drivers]} break

  global_route -start_incremental
  dict for {name reason} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set cell [larger_master [$inst getMaster]]
    if {$cell eq ""} {
      puts "sram slew: no larger cell for $name ([[$inst getMaster] getName]), $reason"
      continue
    }
    puts "sram slew: $name [[$inst getMaster] getName] to $cell, $reason"
    replace_cell $name $cell
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
  annotate_routes
}
