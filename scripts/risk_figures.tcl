# The figures of the plan's known risks and the integration notes' clock means, from a final layout
# and its extracted SPEF: one mode at one corner a session (RISK_MODE, RISK_CORNER, RISK_SPEF).
#   BUILD=build/evb RISK_MODE=func RISK_CORNER=slow RISK_SPEF=build/evb/views/evb_slow.spef \
#     openroad -no_init -no_splash -exit scripts/risk_figures.tcl
# Every line it prints starts with "figure", and a figure that finds no path is an error.
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join $flow_dir corners.tcl]
set mode $::env(RISK_MODE)
set corner $::env(RISK_CORNER)
set ::clock_tree_built 1
open_corner final $mode $corner
read_spef $::env(RISK_SPEF)
set_propagated_clock [all_clocks]

proc worst {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "$label: no path" }
  set path [lindex $paths 0]
  puts [format "figure %-34s %8.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set sram_out [get_pins -hierarchical */B_DOUT*]
set sram_in [get_pins -hierarchical -filter "direction == input" */A_DIN* ]
foreach pattern {*/A_ADDR* */B_ADDR* */A_MEN */A_WEN */B_MEN */A_BM* } {
  foreach pin [get_pins -quiet -hierarchical $pattern] { lappend sram_in $pin }
}
set east [get_ports {page_ready free_valid free_num*}]
set page_out [get_ports {page_valid page_data* page_num*}]

worst "page outputs setup" -path_delay max -to $page_out
worst "page_ready to its register setup" -path_delay max -from [get_ports page_ready]
set ready_q [get_cells -hierarchical *page_ready_q*]
if {![llength $ready_q]} { error "no page_ready_q register" }
set ready_pin [get_pins -of_objects [lindex $ready_q 0] -filter "direction == output"]
worst "registered ready setup" -path_delay max -through $ready_pin
worst "SRAM outputs hold" -path_delay min -through $sram_out
worst "SRAM inputs hold" -path_delay min -to $sram_in
worst "east-edge inputs hold" -path_delay min -from $east
worst "setup" -path_delay max
worst "hold" -path_delay min

# Mean and latest clock arrival at the register, latch and SRAM clock pins of each clock.
array set sum {}
array set count {}
array set latest {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [get_cells [$inst getName]]
  if {![$master isSequential] && [$master getName] ne $::sram_master} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set name [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {![info exists sum($name)]} { set sum($name) 0.0; set count($name) 0; set latest($name) $arrival }
    set sum($name) [expr {$sum($name) + $arrival}]
    incr count($name)
    set latest($name) [expr {max($latest($name), $arrival)}]
  }
}
if {![array size sum]} { error "no clock sinks" }
foreach name [lsort [array names sum]] {
  puts [format "figure clock %-10s mean %.3f ns, latest %.3f ns over %d sinks" $name \
    [expr {$sum($name) / $count($name)}] $latest($name) $count($name)]
}
