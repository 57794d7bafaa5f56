set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
source flow/clock_domains.tcl

# DOCTORED LAYOUT
# One register of the south band moves 60 um above the middle row, so that
# its leaf net spans the row west of the channel. The spare flops stand FIRM
# with their clocks tied, so the register is taken among the placed ones.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*ce_ram2*} [$inst getName]]} {
    set row [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y < [$row yMin] && $x > [$row xMin] && $x < [$row xMax]} {
    $inst setLocation $x [expr {[$row yMax] + [ord::microns_to_dbu 60.0]}]
    puts "doctored: [$inst getName] moved north of the row"
    break
  }
}
write_def $::env(DOCTORED_DEF)
