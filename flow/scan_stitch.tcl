source [file dirname [info script]]/clock_domains.tcl

set block [ord::get_db_block]
set chain_count 8
set ::row_bin [ord::microns_to_dbu 20]

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Snake order through rows of row_bin height, upwards or downwards.
proc snake {registers direction} {
  set rows {}
  foreach inst $registers {
    dict lappend rows [expr {[centre_y $inst] / $::row_bin}] [list [centre_x $inst] $inst]
  }
  set order {}
  set row_keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set row_keys [lreverse $row_keys]
  }
  set eastward 1
  foreach key $row_keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  $iterm getNet
}

# DOMAINS
set domains {}
set domain_of {}
dict for {domain registers} [clock_domains] {
  set scan_registers {}
  foreach inst $registers {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend scan_registers $inst
      dict set domain_of [$inst getName] $domain
    }
  }
  dict set domains $domain $scan_registers
}
set total 0
dict for {domain registers} $domains {
  incr total [llength $registers]
}

# CHAINS PER DOMAIN
# The eight chains stay each inside one clock domain. Each domain gets chains
# in proportion to its registers, at least one.
set chains_of {}
dict for {domain registers} $domains {
  dict set chains_of $domain [expr {max(1, round(double($chain_count) * [llength $registers] / $total))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $chains_of] 0]
dict incr chains_of $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]

# ORDER
# A domain is cut into vertical strips of equal register count, one per
# chain. Each chain snakes up the west half of its strip and down the east
# half, so both of its ends lie at the south edge beside the scan ports.
# A synchronizer's first stage travels with the stage it feeds.
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set registers [dict get $domains $domain]
  set strips [dict get $chains_of $domain]
  set first_stages {}
  set rest {}
  foreach inst $registers {
    set next [synchronizer_next_stage $inst $domain_of]
    if {$next ne ""} {
      dict set first_stages [$next getName] $inst
    } else {
      lappend rest $inst
    }
  }
  set by_x [lmap inst $rest { list [centre_x $inst] $inst }]
  set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
  set strip_members [lrepeat $strips {}]
  set count 0
  set strip 0
  # A register with its first stage counts two, so the strip ends before it
  # when it would take the count further past the strip's share than short.
  foreach inst $by_x {
    set weight [expr {[dict exists $first_stages [$inst getName]] ? 2 : 1}]
    set share [expr {double($strip + 1) * [llength $registers] / $strips}]
    if {$strip < $strips - 1 && $count + $weight / 2.0 > $share} {
      incr strip
    }
    lset strip_members $strip [concat [lindex $strip_members $strip] [list $inst]]
    incr count $weight
  }
  foreach members $strip_members {
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] up] [snake [lrange $members $half end] down]]
    set chain {}
    foreach inst $order {
      if {[dict exists $first_stages [$inst getName]]} {
        lappend chain [dict get $first_stages [$inst getName]]
      }
      lappend chain $inst
    }
    lappend chains [list $domain $chain]
  }
}

# STITCH
# Each chain ends in an AND with scan_en before its scan_out port, so the port
# stays low outside shift as the RTL's tie had it. The gate takes scan_en from
# the net that reaches the scan flops, behind the port's buffer.
set scan_enable [[[lindex [dict get $domains clk_dsp] 0] findITerm SCE] getNet]
set and_gate [[ord::get_db] findMaster sg13g2_and2_1]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set gate [odb::dbInst_create $block $and_gate "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $port_net
  set last [[lindex $chain end] getLocation]
  $gate setLocation [lindex $last 0] [lindex $last 1]
  $gate setPlacementStatus PLACED
  puts "scan: chain $index on $domain, [llength $chain] registers"
  incr index
}

global_connect
