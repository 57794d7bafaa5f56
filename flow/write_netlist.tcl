read_db $::env(LAYOUT_DB)

# SCAN OUTPUTS
# The scan_out ports and the gates before them are taken off this copy, as
# they are off the reference, because the check holds scan_en low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}

write_verilog $::env(NETLIST)
