# Timing sees extracted routes only once they are read back as SPEF. Before
# routing it takes the estimates that the clock tree hook balances on, which
# foretell extraction.
proc load_parasitics {platform parasitics} {
  if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file tempfile spef_path .spef]
    close $spef
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
  } else {
    if {[info exists ::env(ESTIMATE_SETTINGS_TCL)]} {
      source $::env(ESTIMATE_SETTINGS_TCL)
    }
    estimate_parasitics -$parasitics
  }
}
