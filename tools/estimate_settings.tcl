# With the extraction rules read, the router's placement estimates foretell
# extraction. Without them each long clock trunk read 0.03 to 0.05 ns later
# than its extracted route.
if {[info exists ::env(PLATFORM_DIR)]} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}
