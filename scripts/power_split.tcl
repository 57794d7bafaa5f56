set run [file normalize $::env(POWER_RUN)]
set out [file normalize $::env(POWER_OUT)]
set step $::env(POWER_STEP)
file mkdir $out

# INPUTS OF THE SIGN-OFF POWER RUN
# The recorded paths are absolute, so they are moved to wherever the run folder now lies.
namespace eval ::so {}
set recorded ""
set script [open [file join $run power power.tcl]]
while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::(here|libs|odb|spef|annotate) } $line]} { eval $line }
}
close $script
set recorded [file dirname $::so::here]
proc moved {path} { string map [list $::recorded $::run] $path }

foreach lib $::so::libs { read_liberty [moved $lib] }
read_db [moved $::so::odb]

# CLOCK PINS IN THE FUNCTIONAL MODE
if {$step eq "clocks"} {
    source [file join $run power mode.sdc]
    set table [open [file join $out clock_pins.txt] w]
    foreach pin [get_pins -hierarchical *] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks]} {
            puts $table "[string map {\\ {}} [get_full_name $pin]] [lmap clock $clocks {get_name $clock}]"
        }
    }
    foreach clock [all_clocks] {
        foreach source [$clock sources] { puts $table "[get_full_name $source] [get_name $clock]" }
    }
    close $table
    puts "CLOCKS DONE"
    exit 0
}

# POWER AS SIGNED OFF, THEN WITH CLOCK ACTIVITY ONLY
set spef [moved $::so::spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $run power ports.sdc]
source [moved $::so::annotate]

proc write_table {name} {
    set table [open [file join $::out $name] w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}
write_table instances_full.tsv

set clock_list [open [file join $out clock_pins.txt]]
while {[gets $clock_list line] >= 0} { set clock_pin([lindex $line 0]) 1 }
close $clock_list

# Every other pin keeps its duty, so that leakage and state-dependent power stay as signed off.
# The duty is taken from the annotation, because reading it back from the timer after each change
# makes it propagate the activities anew.
set zeroed 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[$pin is_pwr_gnd] || [info exists clock_pin($name)]} continue
    set key [string map {/ .} $name]
    if {![info exists ::so::activity($key)]} continue
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    incr zeroed
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists clock_pin($name)] || [get_property $port direction] ne "input"} continue
    if {![info exists ::so::activity($name)]} continue
    sta::set_power_input_port_activity $port 0 [lindex $::so::activity($name) 1]
}
puts "ZEROED $zeroed"
write_table instances_clock.tsv
puts "POWER DONE"
