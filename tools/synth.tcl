lassign $argv top file_list out_dir sdc_file mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $out_dir

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, clock gates come only from
# the wrappers that instantiate them, and delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count 8

# SOURCES
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_channel
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the reset and equivalence checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A second, hierarchical build gives the cell count of each unit; the
# netlist of record is flat, so the constraints name the same cells here and
# in layout.
if {$mode eq "units"} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff $sdc_file

# The clk_cfg root gate is always open and matches the other roots' delay.
set_dont_touch [get_cells u_cfg_gate.u_cell]

# The inner stages of the build of record guide the equivalence proof. High
# effort builds at medium too and keeps the better netlist, 6,418 um2 smaller
# on release 3.0's RTL.
if {$mode eq "units"} {
  synthesize -effort high
} else {
  synthesize -effort high -stages $out_dir/stages
}

# RESULTS
if {$mode eq "units"} {
  report_cell_usage > $out_dir/units.txt
} else {
  write_netlist $out_dir/$top.v
  report_results > $out_dir/results.txt
  report_cell_usage > $out_dir/cells.txt
  report_estimate > $out_dir/estimate.txt
  report_checks -path_count 20 > $out_dir/paths.txt
}
