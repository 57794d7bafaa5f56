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
set used [read_used_spares]

# LIST
set modules [spare_modules]
if {![dict size $modules]} {
  puts "spares: no spare cell in $::env(LAYOUT_DEF)"
  exit 1
}
set list [open $::env(SPARE_LIST) w]
puts $list "name,cell,module,x_um,y_um,orient,status,tied_inputs,use"
set faults 0
set counts {}
set area 0.0
dict for {number insts} $modules {
  foreach fault [concat [spare_module_faults $number $insts] [spare_place_faults $number]] {
    puts "spares: FAIL $fault"
    incr faults
  }
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set use [expr {[dict exists $used [$inst getName]] ? [lindex [dict get $used [$inst getName]] 0] : ""}]
    puts $list [format "%s,%s,%d,%.2f,%.2f,%s,%s,%s,%s" [$inst getName] [$master getName] $number \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] [$inst getPlacementStatus] [join [spare_ties $inst] " "] $use]
    dict incr counts [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $used [$inst getName]]} continue
    foreach fault [spare_faults $inst $number] {
      puts "spares: FAIL [$inst getName] $fault"
      incr faults
    }
  }
}
close $list

# SITE PLAN
set plan [read_spare_plan]
foreach fault [spare_plan_faults $modules $plan] {
  puts "spares: FAIL $fault"
  incr faults
}
set moves [spare_plan_moves $modules $plan]
set largest_move 0
set largest_number ""
set at_site 0
dict for {number move} $moves {
  if {$move == 0} {
    incr at_site
  }
  if {$move > $largest_move} {
    set largest_move $move
    set largest_number $number
  }
}

# USED SPARES
set flops {}
dict for {name row} $used {
  lassign $row function joins
  set found [llength [set name_faults [used_spare_faults $name $joins]]]
  foreach fault $name_faults {
    puts "spares: FAIL $name $fault"
    incr faults
  }
  set inst [$block findInst $name]
  set register [expr {$joins eq "" ? "NULL" : [find_instance $joins]}]
  if {$inst ne "NULL" && [string match spare_* $name] && [is_spare_flop $inst] && $register ne "NULL" && [is_register $register]} {
    dict set flops $name $joins
  }
  if {!$found} {
    puts "spares: used $name ([[$inst getMaster] getName]) for $function"
  }
}
if {[dict size $flops]} {
  set domain_of {}
  dict for {domain registers} [clock_domains] {
    foreach inst $registers {
      dict set domain_of [$inst getName] $domain
    }
  }
  dict for {name joins} $flops {
    foreach rule [spare_flop_rules [$block findInst $name] $joins $domain_of] {
      lassign $rule pass message
      if {$pass} {
        puts "spares: pass $message"
      } else {
        puts "spares: FAIL $message"
        incr faults
      }
    }
  }
}

# SUMMARY
puts [format "spares: %d modules, %d cells, %.0f um2" [dict size $modules] [tcl::mathop::+ {*}[dict values $counts]] $area]
dict for {cell count} $counts {
  puts [format "spares: %-20s %5d" $cell $count]
}
puts [format "spares: %d of the plan's %d modules at their sites, the largest move %.2f um%s" $at_site [dict size $plan] \
  [ord::dbu_to_microns $largest_move] [expr {$largest_number eq "" ? "" : " (module $largest_number)"}]]
puts [format "spares: every point of the rows within %.1f um of a module" [spare_reach $modules]]
if {$faults} {
  puts "spares: $faults faults"
  exit 1
}
if {[dict size $used]} {
  puts "spares: every spare but the [dict size $used] listed fixed and tied, outputs open, and the listed ones in use"
} else {
  puts "spares: every spare fixed and tied, outputs open"
}
