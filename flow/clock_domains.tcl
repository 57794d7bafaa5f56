# CLOCK NETWORK QUERIES
# The clock roots are the muxes whose scan input is scan_clk. Each root is named
# after the functional clock port on its other input, and its domain is every
# register that the mux output reaches through gates, buffers and inverters.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_register {inst} {
  string match {sg13g2_*df*} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# The port behind a net, looking back through buffers and inverters.
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} continue
    set scan_net [[$inst findITerm A1] getNet]
    set functional_net [[$inst findITerm A0] getNet]
    if {$scan_net eq "NULL" || $functional_net eq "NULL"} continue
    if {[source_port $scan_net] eq "scan_clk"} {
      dict set roots [source_port $functional_net] $inst
    }
  }
  return $roots
}

# Registers whose clock pin the net reaches; clock gates pass only their clock
# input on, and macros end the walk.
proc clocked_registers {net} {
  set registers {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        if {$pin eq "CLK"} {
          lappend registers $inst
        }
      } elseif {[is_clock_gate $inst]} {
        if {$pin eq "CLK"} {
          lappend pending {*}[output_nets $inst]
        }
      } elseif {!([[$inst getMaster] getName] eq "sg13g2_mux2_2" && $pin eq "S")} {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return $registers
}

# {domain {registers}} for clk_dsp, clk_fft and clk_cfg.
proc clock_domains {} {
  set domains {}
  dict for {port mux} [clock_roots] {
    set out [[$mux findITerm X] getNet]
    dict set domains $port [lsort -unique [clocked_registers $out]]
  }
  return $domains
}

# The stage that a synchronizer's first stage feeds, or nothing. A first stage
# takes its data from another domain, a port or a constant, and its output
# feeds one register of its own domain besides the scan path. domain_of maps
# register names to domains.
proc synchronizer_next_stage {inst domain_of} {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$q_net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return ""
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of [$next getName]]} {
    return ""
  }
  if {[dict get $domain_of [$next getName]] ne [dict get $domain_of [$inst getName]]} {
    return ""
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return $next
  }
  if {[source_port $d_net] ne ""} {
    return $next
  }
  set driver [driver_of $d_net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    return $next
  }
  set source [$driver getInst]
  if {[string match {sg13g2_tie*} [[$source getMaster] getName]]} {
    return $next
  }
  if {[dict exists $domain_of [$source getName]] && [dict get $domain_of [$source getName]] eq [dict get $domain_of [$inst getName]]} {
    return ""
  }
  return $next
}
