read_db $::env(STAGE).odb

# The hook's settings as flow/config.mk gives them, but for SPARE_PLAN.
set config_channel [open flow/config.mk]
set config [read $config_channel]
close $config_channel
foreach name {SPARE_RADIUS SPARE_MOUTH SPARE_KEEPOUT} {
  if {![regexp -line "^export $name = (.*)\$" $config - value]} {
    error "no $name in flow/config.mk"
  }
  set ::env($name) $value
}

# The flow sources the hook inside a procedure.
proc place_spares {} {
  source flow/spare_cells.tcl
}
place_spares
