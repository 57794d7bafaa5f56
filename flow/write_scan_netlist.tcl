source [file dirname [info script]]/clock_domains.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Repair puts buffers, delay cells and inverters into scan paths, so a link
# is followed through them and its inversions are counted.
proc passes_scan_data {inst} {
  regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# The scan data pins that a net reaches, as {inst pin inversions} lists.
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
        lappend loads [list $inst $pin $inversions]
      } elseif {[passes_scan_data $inst]} {
        foreach output [output_nets $inst] {
          lappend pending $output [expr {$inversions ^ [is_inverter $inst]}]
        }
      }
    }
  }
  return $loads
}

# DOMAINS
set domain_of {}
dict for {domain registers} [clock_domains] {
  foreach inst $registers {
    dict set domain_of [$inst getName] $domain
  }
}

# TRACE
# Each chain is followed from its scan_in port to the gate before its
# scan_out port. A link must reach exactly one scan data pin. A line of
# SCAN_CHAINS holds the chain, its registers, whether its data arrives
# inverted and its clock.
set chains {}
set rows {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set polarity 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan: chain $index has [llength $loads] scan loads after [llength $chain] registers"
    }
    lassign [lindex $loads 0] inst pin inversions
    set polarity [expr {$polarity ^ $inversions}]
    if {$pin ne "SCD"} {
      if {[$inst getName] ne "scan_out_gate_$index" || $pin ne "A"} {
        error "scan: chain $index ends on [$inst getName]/$pin"
      }
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  set domains [lsort -unique [lmap inst $chain { dict get $domain_of [$inst getName] }]]
  puts "scan: chain $index on $domains, [llength $chain] registers, inverted $polarity,\
    [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  lappend chains $chain
  lappend rows "$index [llength $chain] $polarity $domains"
}

set file [open $::env(SCAN_CHAINS) w]
puts $file [join $rows \n]
close $file

# FAULT
# With SCAN_FAULT set to "CHAIN POSITION", the register at that position of
# the chain takes its scan data from the net that feeds the register before
# it, which drops that register from the chain.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  lassign $::env(SCAN_FAULT) index position
  set chain [lindex $chains $index]
  set skipped [lindex $chain [expr {$position - 1}]]
  set target [lindex $chain $position]
  set scan_data [$target findITerm SCD]
  set bypass [[$skipped findITerm SCD] getNet]
  $scan_data disconnect
  $scan_data connect $bypass
  puts "scan: fault in chain $index, [$target getName] SCD on [$bypass getName], [$skipped getName] left out"
}

write_verilog $::env(NETLIST)
