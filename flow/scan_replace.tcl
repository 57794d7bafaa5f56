source [file dirname [info script]]/clock_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The scan flops go in by database edits, since the router has no scan
# commands, and before the power grid, after which the stock scan replacement
# crashes on IHP. Only registers behind the three clock roots get scan twins;
# the clock controllers' own registers run on the functional clocks and stay
# plain.
set swapped 0
dict for {domain registers} [clock_domains] {
  foreach inst $registers {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
}
puts "scan: $swapped registers swapped to scan flops"

# Constraints that named a replaced register went with it, so they are read
# again onto the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
