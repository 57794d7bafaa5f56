set run $::env(PROOF_DIR)
set gate_model $::env(GATE_MODEL)
set units {rtl/clock_gate.sv rtl/prs_difference_rom.sv}

# COPIES
# Every register becomes an output, so that the miter can tie the two
# power-up states together. The shared copy of the mutant reads the
# original's sample registers instead of its own.
foreach {name source cut} [list prs_corr rtl/prs_corr.sv 0 \
                               prs_corr_mutant $::env(MUTANT_RTL) 0 \
                               prs_corr_mutant_shared $::env(MUTANT_RTL) 1] {
  yosys design -reset
  yosys read_slang --ignore-assertions --no-implicit-memories {*}$units $source $gate_model --top prs_corr
  yosys hierarchy -check -top prs_corr
  yosys proc
  yosys flatten
  yosys memory
  yosys opt_clean
  yosys expose -dff
  if {$cut} {
    yosys expose -cut w:sample_now w:sample_previous
  }
  yosys rename prs_corr [string map {_shared {}} $name]
  yosys write_rtlil $run/$name.il
}

# MITERS
foreach {stage defines mutant} {samples {} prs_corr_mutant
                                 shared {-DSHARED_SAMPLES} prs_corr_mutant_shared
                                 outputs {-DOUTPUTS_ONLY} prs_corr_mutant} {
  yosys design -reset
  yosys read_rtlil $run/prs_corr.il
  yosys read_rtlil $run/$mutant.il
  yosys read_verilog -formal -sv {*}$defines tests/correlator_miter.sv
  yosys hierarchy -check -top correlator_miter
  yosys proc
  yosys flatten
  yosys check -assert
  yosys tee -q -o $run/$stage.registers stat -width
  yosys peepopt -formalclk
  yosys opt_clean -purge
  yosys select -assert-none t:\$dlatch
  yosys clk2fflogic -nopeepopt
  yosys opt_clean
  yosys tee -q -o $run/$stage.stat stat -width
  yosys write_smt2 -wires $run/$stage.smt2
}
