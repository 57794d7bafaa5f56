read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The scan_out ports and the gates before them are taken off this copy, as
# they are off the reference, because the check holds scan_en low. The port
# buffers of the routed layout are marked dont_touch, which is lifted first.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  $net setDoNotTouch 0
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}

# CLOCK GATE COPIES
# The clock tree hook copies a clock gate as <gate>_copy<n>. The checker
# pairs no copy with the RTL gate, since the two latches can power up apart,
# so each copy is merged back into its gate here. A copy is merged only if its
# CLK, GATE and SCE pins trace through buffers, delay cells and inverters to
# the same nets as the gate's own, with as many inversions, and each merge is
# logged for the residue check. Timing repair splits the scan_en tree with
# inverter pairs, so a copy's SCE can come through them. The clock tree hook
# holds the buffers it sizes below a copy with dont_touch, which this copy of
# the netlist lifts before it moves their inputs.
proc source_net {net} {
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[123]_1)$} $master]} {
      return [list $net [expr {$inversions % 2}]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach copy [$block getInsts] {
  set copy_name [$copy getName]
  if {![regexp {^(.*)_copy[0-9]+$} $copy_name -> gate_name]} continue
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne [[$copy getMaster] getName]} {
    error "netlist: $copy_name has no clock gate $gate_name of its master"
  }
  foreach pin {CLK GATE SCE} {
    lassign [source_net [[$copy findITerm $pin] getNet]] copy_source copy_parity
    lassign [source_net [[$gate findITerm $pin] getNet]] gate_source gate_parity
    if {$copy_source ne $gate_source || $copy_parity != $gate_parity} {
      error "netlist: $copy_name pin $pin comes from [$copy_source getName] ($copy_parity inverted), its gate's from [$gate_source getName] ($gate_parity)"
    }
  }

  set gated [[$gate findITerm GCLK] getNet]
  set copy_gated [[$copy findITerm GCLK] getNet]
  set loads 0
  foreach iterm [$copy_gated getITerms] {
    if {[$iterm getInst] eq $copy} continue
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $gated
    incr loads
  }
  $copy setDoNotTouch 0
  odb::dbInst_destroy $copy
  $copy_gated setDoNotTouch 0
  odb::dbNet_destroy $copy_gated
  puts "netlist: merged $copy_name into $gate_name ($loads loads)"
}

# FILLERS
# Fillers hold no logic and have no signal pins. Antenna diodes, tie cells,
# spare cells and the clock tree stay.
set fillers {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    incr kept
  } elseif {[lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}
puts "netlist: $kept instances written, fillers left out: $fillers"

if {$fillers eq ""} {
  write_verilog $::env(NETLIST)
} else {
  write_verilog -remove_cells $fillers $::env(NETLIST)
}
