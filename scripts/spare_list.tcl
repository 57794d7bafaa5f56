set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
source scripts/spare_queries.tcl

# LIST
set modules [spare_modules]
if {![dict size $modules]} {
  puts "spares: no spare cell in $::env(LAYOUT_DEF)"
  exit 1
}
set list [open $::env(SPARE_LIST) w]
puts $list "name,cell,module,x_um,y_um,orient,status,tied_inputs"
set faults 0
set counts {}
set area 0.0
dict for {number insts} $modules {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    puts $list [format "%s,%s,%d,%.2f,%.2f,%s,%s,%s" [$inst getName] [$master getName] $number \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] [$inst getPlacementStatus] [join [spare_ties $inst] " "]]
    dict incr counts [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach fault [spare_faults $inst $number] {
      puts "spares: FAIL [$inst getName] $fault"
      incr faults
    }
  }
}
close $list

# SUMMARY
puts [format "spares: %d modules, %d cells, %.0f um2" [dict size $modules] [tcl::mathop::+ {*}[dict values $counts]] $area]
dict for {cell count} $counts {
  puts [format "spares: %-20s %5d" $cell $count]
}
puts [format "spares: every point of the rows within %.1f um of a module" [spare_reach $modules]]
if {$faults} {
  puts "spares: $faults faults"
  exit 1
}
puts "spares: every spare fixed and tied, outputs open"
