set corner $::env(CORNER)
set view $::env(VIEW)

# DESIGN
# Flat: the routed netlist with its SPEF and the corner's libraries, which
# the Makefile gives in VIEW_SLOW_LIBS, VIEW_TYP_LIBS or VIEW_FAST_LIBS.
# Model: the block's timing model as the one instance of a wrapper whose ports
# are the block's ports.
if {$view eq "flat"} {
  foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design dab_demod
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design dab_demod_top
}

# CLOCKS
# The clocks of the mode, each edge at its port at time zero.
set mode $::env(MODE)
set clock_table [dict create \
  clk_dsp {8.33333 0.25} \
  clk_fft {10.17253 0.30} \
  clk_cfg {16.66667 0.50} \
  scan_clk {40.0 0.50}]
set mode_clocks [dict create \
  func {clk_dsp clk_fft clk_cfg} \
  shift {scan_clk clk_dsp clk_fft} \
  capture {clk_dsp clk_fft scan_clk}]
set clocks [dict create]
foreach clock [dict get $mode_clocks $mode] {
  lassign [dict get $clock_table $clock] period setup_uncertainty
  dict set clocks $clock [list $period $setup_uncertainty]
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
}
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_propagated_clock [all_clocks]

# MODE
# The case analysis of the mode's constraints. That on the clock controllers'
# cells exists only in the flat design; the models hold it already.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  if {$view eq "flat"} {
    set_case_analysis 1 [get_pins {u_occ_dsp.u_mux.u_cell/S u_occ_fft.u_mux.u_cell/S}]
    set_case_analysis 1 [get_pins {u_occ_dsp.u_gate.u_cell/GATE u_occ_fft.u_gate.u_cell/GATE}]
  }
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  if {$view eq "flat"} {
    set_case_analysis 0 [get_pins {u_occ_dsp.u_mux.u_cell/S u_occ_fft.u_mux.u_cell/S}]
  }
}

# DERATES
# The same derates on both sides. The model's checks already hold the block's
# derated paths and are not scaled again (no -cell_check), while its
# clock-to-output arcs are scaled here as the top will scale them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# Ideal inputs with no driver, the outputs loaded as in the constraints, and
# every port delay zero at its clock.
set fft_ports {fft_data[*] fft_bin[*] fft_sym_start fft_sym_type[*] fft_valid}
set axi_inputs {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}
set axi_outputs {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}
set sb_outputs {sb_data[*] sb_valid sb_sym_start sb_sym_count[*]}
if {$mode eq "func"} {
  set groups [dict create \
    fft [list in clk_fft $fft_ports] \
    sb_in {in clk_dsp {sb_ready}} \
    axi_in [list in clk_cfg $axi_inputs] \
    sb_out [list out clk_dsp $sb_outputs] \
    axi_out [list out clk_cfg $axi_outputs]]
} elseif {$mode eq "shift"} {
  set groups [dict create \
    scan_in {in scan_clk {scan_in[*]}} \
    scan_en {in scan_clk {scan_en}} \
    fft [list in scan_clk $fft_ports] \
    sb_in {in scan_clk {sb_ready}} \
    axi_in [list in scan_clk $axi_inputs] \
    scan_out {out scan_clk {scan_out[*]}} \
    sb_out [list out scan_clk $sb_outputs] \
    axi_out [list out scan_clk $axi_outputs]]
} else {
  set groups [dict create \
    fft [list in clk_fft $fft_ports] \
    sb_in {in clk_dsp {sb_ready}} \
    axi_in [list in scan_clk $axi_inputs] \
    scan_out {out scan_clk {scan_out[*]}} \
    sb_out [list out clk_dsp $sb_outputs] \
    axi_out [list out scan_clk $axi_outputs]]
}
dict for {group values} $groups {
  lassign $values direction clock patterns
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}
set_load 0.010 [all_outputs]

# PORT TIMES
# An input's setup is the period less uncertainty and slack at zero input
# delay, which is the required arrival that the model's setup arc gives; its
# hold is the negated hold slack less the hold uncertainty. An output's
# clock-to-output is read the same way from the slacks at zero output delay.
proc worst_slack_of {key port delay clock} {
  set paths [find_timing_paths $key [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

dict for {group values} $groups {
  lassign $values direction clock patterns
  lassign [dict get $clocks $clock] period setup_uncertainty
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    if {$direction eq "in"} {
      set late [worst_slack_of -from $name max $clock]
      set early [worst_slack_of -from $name min $clock]
      set late_name setup
      set early_name hold
    } else {
      set late [worst_slack_of -to $name max $clock]
      set early [worst_slack_of -to $name min $clock]
      set late_name output_max
      set early_name output_min
    }
    if {$late eq "" || $early eq ""} {
      puts "views: $view $mode $corner $late_name $name $clock unconstrained"
      continue
    }
    set late_time [expr {$period - $setup_uncertainty - $late}]
    if {$direction eq "in"} {
      set early_time [expr {-$early - $hold_uncertainty}]
    } else {
      set early_time [expr {$early + $hold_uncertainty}]
    }
    puts [format "views: %s %s %s %s %s %s %.4f" $view $mode $corner $late_name $name $clock $late_time]
    puts [format "views: %s %s %s %s %s %s %.4f" $view $mode $corner $early_name $name $clock $early_time]
  }
}

# INSERTION
# Without derates, since the model's clock tree paths are the nominal delays
# that the top's tree is balanced against. The model's own are read from its
# Liberty, because the latency report of the wrapper leaves out clk_fft.
if {$view eq "flat"} {
  unset_timing_derate
  dict for {clock values} $clocks {
    report_clock_latency -clocks $clock -digits 4
  }
}
