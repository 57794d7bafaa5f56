source [file dirname [info script]]/../scripts/spare_queries.tcl

# RELEASE DATABASE
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

source [file dirname [info script]]/eco_route.tcl

# LOAD PIN
if {![regexp {^(.*)/([^/]+)$} $::env(ECO_PIN) -> load_name load_pin]} {
  error "ECO_PIN is not INSTANCE/PIN: $::env(ECO_PIN)"
}
set load [$block findInst $load_name]
if {$load eq "NULL"} {
  error "no instance $load_name"
}
set load_iterm [$load findITerm $load_pin]
if {$load_iterm eq "NULL" || ![$load_iterm isInputSignal]} {
  error "$::env(ECO_PIN) is no input pin"
}
set target [$load_iterm getNet]
if {$target eq "NULL" || [$target getSigType] ne "SIGNAL"} {
  error "$::env(ECO_PIN) is not on a signal net"
}
if {[string match spare_* [$target getName]]} {
  error "$::env(ECO_PIN) is on a spare module's net"
}

# NEAREST MODULE WITH BOTH INVERTERS FREE
lassign [$load getLocation] load_x load_y
set best ""
set best_distance inf
dict for {number insts} [spare_modules] {
  set small [$block findInst spare_${number}_inv_small]
  set large [$block findInst spare_${number}_inv_large]
  if {$small eq "NULL" || $large eq "NULL"} {
    error "spare module $number lacks an inverter"
  }
  if {[llength [spare_faults $small $number]] || [llength [spare_faults $large $number]]} continue
  lassign [$small getLocation] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$distance < $best_distance} {
    set best $number
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no spare module has both inverters free"
}
set first [$block findInst spare_${best}_inv_small]
set second [$block findInst spare_${best}_inv_large]
puts [format "eco: %s on %s moves behind spare module %s, %.1f um away" \
  $::env(ECO_PIN) [$target getName] $best [ord::dbu_to_microns $best_distance]]

# CHANGE
# Spares and their tie nets are dont_touch against repair. The two inverters
# and their tie nets are freed for the edit and held again after it.
global_route -start_incremental

set held {}
foreach inst [list $first $second] {
  foreach object [list $inst [[$inst findITerm A] getNet]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set touched [list $target]
proc take_from_tie {iterm} {
  set tie_net [$iterm getNet]
  lappend ::touched $tie_net
  $iterm disconnect
}

set first_in [$first findITerm A]
set first_out [$first findITerm Y]
set second_in [$second findITerm A]
set second_out [$second findITerm Y]
foreach iterm [list $first_out $second_out] {
  if {[$iterm getNet] ne "NULL"} {
    error "[[$iterm getInst] getName] output is already on a net"
  }
}
take_from_tie $first_in
take_from_tie $second_in
set middle [odb::dbNet_create $block eco_spare_${best}_inverted]
set output [odb::dbNet_create $block eco_spare_${best}_restored]
$first_in connect $target
$first_out connect $middle
$second_in connect $middle
$second_out connect $output
$load_iterm disconnect
$load_iterm connect $output
lappend touched $middle $output
foreach object $held {
  $object setDoNotTouch 1
}

route_touched_nets [lsort -unique $touched] $reports
write_db $::env(ECO_OUT)
