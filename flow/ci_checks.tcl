read_db $::env(STAGE).odb
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

source scripts/spare_queries.tcl

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "ci: FAIL $message"
  incr ::failures
}

# CONSTRAINTS
# One mode a run. A name that matches nothing shows as STA-0363 to STA-0366 or
# STA-0473 in the log, which the make target rejects.
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
# The spare flops, whose clocks a tie-low cell holds, are the only registers
# allowed without a clock.
with_output_to_variable report { check_setup -verbose -no_clock -generated_clocks }
puts $report
set section ""
set stray 0
set spare_clocks 0
foreach line [split $report \n] {
  if {[regexp {There (is|are) [0-9]+ (.*)$} $line - - section]} {
    if {![string match "unclocked register*" $section]} {
      incr stray
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set tied 0
  if {[string match "unclocked register*" $section] && [regexp {^(spare_[0-9]+_flop_[0-9]+)/CLK$} $name - spare]} {
    set tied [expr {"CLK=0" in [spare_ties [$block findInst $spare]]}]
  }
  if {$tied} {
    incr spare_clocks
  } else {
    incr stray
  }
}
if {$stray} {
  fail "$mode: check_setup found $stray unclocked registers or stray generated clocks besides the spare flops"
} else {
  puts "ci: pass $mode: no register without a clock but $spare_clocks spare flops, clocks tied low"
}

# check_setup also lists endpoints that only a set_max_delay from an
# asynchronous port bounds; those have a slack and count as constrained.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {[string match "Warning:*" $name] || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
    incr unconstrained
    puts "ci: unconstrained endpoint $name"
  }
}
if {$unconstrained} {
  fail "$mode: $unconstrained unconstrained endpoints"
}

# MACROS
# Every macro fixed in the core, on the manufacturing grid, apart from the
# others.
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.005]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# SUPPLIES
# Cells are not yet legal after global placement, so the grid itself is
# checked as at the floorplan, and every supply pin for its net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net: $message"
  }
}

if {$failures} {
  puts "ci: $failures failed"
  exit 1
}
puts "ci: all passed"
