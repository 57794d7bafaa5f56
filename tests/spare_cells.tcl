read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# SPARE MODULES
# Two spare modules in the planned form, left unplaced: ties, a NAND2 on the
# high tie, and two flops with every input on the low tie, so held in reset.
foreach number {1 2} {
  set low [odb::dbNet_create $block "spare_${number}_low_0"]
  set high [odb::dbNet_create $block "spare_${number}_high"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${number}_tie_low_0"]
  [$tie findITerm L_LO] connect $low
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${number}_tie_high"]
  [$tie findITerm L_HI] connect $high

  set gate [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] "spare_${number}_nand2"]
  [$gate findITerm A] connect $high
  [$gate findITerm B] connect $high
  foreach flop_number {0 1} {
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] "spare_${number}_flop_$flop_number"]
    foreach pin {CLK RESET_B D SCD SCE} {
      [$flop findITerm $pin] connect $low
    }
  }
}

write_db $::env(SPARE_DB)
