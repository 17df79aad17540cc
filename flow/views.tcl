source [file join [file dirname [info script]] kit.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir extraction.tcl]
set view [setting VIEW abstract]
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$view ni {abstract spef model sdc readback ports}} { error "no view step $view" }
if {$mode ni {func shift} || $corner ni {slow typ fast}} { error "no mode $mode or corner $corner" }
set corners {slow typ fast}
set views $build/views
file mkdir $views

# The typical views are extracted with the kit's nominal capacitance. The flow itself times only slow
# and fast.
dict set rcx_capacitance typ 1.0

# Development only. On a database without routing, the models and constraints are timed with
# placement estimates and no SPEF is written.
set estimated [setting DEV_ESTIMATED_PARASITICS 0]
if {$estimated ni {0 1}} { error "DEV_ESTIMATED_PARASITICS must be 0 or 1, not $estimated" }

proc read_parasitics {corners} {
  if {$::estimated} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    estimate_parasitics -placement
  } elseif {[llength $corners] == 1} {
    read_spef $::views/evb_$corners.spef
  } else {
    foreach corner $corners { read_spef -name $corner -corner $corner $::views/evb_$corner.spef }
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc copy_sdc_without {path copy commands} {
  set kept {}
  foreach line [split [read_text $path] \n] {
    if {![regexp "^\\s*set_([join $commands |])\\s" $line]} {
      lappend kept $line
    } elseif {[string index $line end] eq "\\"} {
      error "[file tail $path]: cannot drop a continued line: $line"
    }
  }
  set channel [open $copy w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# A view must name every block port and no other.
proc require_ports {block path found} {
  set names [lmap bterm [$block getBTerms] { $bterm getName }]
  set missing {}
  foreach name $names {
    if {$name ni $found} { lappend missing $name }
  }
  set extra {}
  foreach name $found {
    if {$name ni $names} { lappend extra $name }
  }
  if {[llength $missing] || [llength $extra]} {
    error "[file tail $path]: missing ports {$missing}, unknown ports {$extra}"
  }
  puts "[file tail $path]: all [llength $names] ports"
}

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  foreach lib $slow_libs { read_liberty $lib }
  read_db $build/final.odb
  set block [ord::get_db_block]

  # Each layer that holds a shape is blocked over the whole block, so the chip can route across the
  # block only on layers that it leaves empty.
  write_abstract_lef -bloat_occupied_layers $views/evb.lef

  set shapes {}
  set pin ""
  foreach line [split [read_text $views/evb.lef] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set shapes $pin 0
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+(RECT|POLYGON)\s} $line]} {
      dict incr shapes $pin
    }
  }
  set pins {}
  dict for {pin count} $shapes {
    if {$count} { lappend pins $pin }
  }
  require_ports $block $views/evb.lef $pins

  # Filler and decap (class CORE SPACER) are left out. The antenna diodes stay, because they load
  # signal nets and the SPEF names their pins. The kit has no tap cells.
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
    }
  }
  write_verilog -remove_cells $spacers $views/evb.v
}

# PARASITICS
if {$view eq "spef"} {
  if {$estimated} { error "no SPEF is written from estimated parasitics" }
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_db $build/final.odb
  set block [ord::get_db_block]

  # Nothing is written to the database after this, because extract_parasitics drops the router's patches.
  extract_corner $corner
  write_spef $views/evb_$corner.spef

  # write_spef only reports when there is nothing to write, so the nets are counted here.
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
  }
  if {!$routed} { error "final.odb has no routed signal net" }
  if {![file exists $views/evb_$corner.spef]} { error "write_spef wrote no evb_$corner.spef" }
  set written [exec grep -c {^\*D_NET} $views/evb_$corner.spef]
  if {$written < $routed} { error "evb_$corner.spef has $written nets of the $routed routed ones" }
  puts "evb_$corner.spef: $written nets, $routed routed"
}

# TIMING MODELS
if {$view eq "model"} {
  # The models are timed from copies of the SDCs without set_driving_cell and set_load, because
  # write_timing_model adds the clock port's driving cell to every arc.
  set model_sdc $build/views_sdc
  file mkdir $model_sdc
  foreach path [glob $constraints_dir/*.sdc] {
    copy_sdc_without $path $model_sdc/[file tail $path] {driving_cell load}
  }

  # One corner per session. With both loaded, the fast model takes the slow clock to output and
  # hides hold misses.
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_db $build/final.odb
  source $platform/setRC.tcl
  read_parasitics $corner
  set ::clock_tree_built 1
  read_sdc $model_sdc/evb_$mode.sdc

  set name evb_${mode}_$corner
  write_timing_model -library_name $name -cell_name evb $views/$name.lib
  set pins {}
  foreach {match pin} [regexp -all -inline {\mpin\("([^"]+)"\)} [read_text $views/$name.lib]] { lappend pins $pin }
  require_ports [ord::get_db_block] $views/$name.lib $pins
}

# CONSTRAINTS
# The mode's constraints in one file, with the port budgets' reference registers chosen on the final
# tree at both corners, for a timer that has neither evb_common.sdc nor /opt/signoff/sdc.tcl.
if {$view eq "sdc"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
  }
  read_db $build/final.odb
  source $platform/setRC.tcl
  read_parasitics {slow fast}
  set ::clock_tree_built 1
  read_sdc $constraints_dir/evb_$mode.sdc
  write_sdc -no_timestamp $views/evb_${mode}_propagated.sdc
}

# READ-BACK
# The views as the chip sees them: the netlist linked against the kit, the mode's own constraints on
# it with no name that matches nothing, every corner's SPEF on every driver, and the mode's models.
if {$view eq "readback"} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
  }
  foreach lef $lefs { read_lef $lef }
  read_verilog $views/evb.v
  link_design evb

  # OpenSTA only warns about a query that finds nothing, so the warnings are collected.
  set warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  read_sdc $views/evb_${mode}_propagated.sdc
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {[llength $warnings]} { error "evb_${mode}_propagated.sdc: [join $warnings {; }]" }

  if {$estimated} {
    puts "no SPEF to read with DEV_ESTIMATED_PARASITICS=1"
  } else {
    read_parasitics $corners
    # Outputs left open (the clock tree's dummy loads, unused SRAM data) have no load to annotate.
    foreach corner $corners {
      set report [sta::redirect_string_begin; report_parasitic_annotation -name $corner -report_unannotated; sta::redirect_string_end]
      if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $report -> drivers partial]} {
        error "unread annotation report: [string range $report 0 200]"
      }
      set unannotated {}
      foreach name [split [string trim $drivers] \n] {
        set net [[get_pins [string trim $name]] net]
        if {$net eq "NULL"} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend unannotated [string trim $name] }
      }
      puts "evb_$corner.spef: [llength $unannotated] loaded drivers unannotated, $partial partially"
      if {[llength $unannotated] || $partial} {
        error "evb_$corner.spef: [llength $unannotated] drivers unannotated {[lrange $unannotated 0 9]}, $partial partially"
      }
    }
  }

  foreach corner $corners { read_liberty -corner $corner $views/evb_${mode}_$corner.lib }
}

# PORT TIMING
# The block's own port timing for the models' agreement check, from the netlist, one corner's SPEF and
# the mode's standalone constraints. An input gets its setup and hold requirement at the clock pin and
# an output its arrival after the clock edge, which is what the models' arcs hold.
if {$view eq "ports"} {
  if {$estimated} { error "no port timing from estimated parasitics" }
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  foreach lef $lefs { read_lef $lef }
  read_verilog $views/evb.v
  link_design evb
  read_parasitics $corner

  # The models' arcs start at the block's pins with an ideal edge, and the chip times its own drivers
  # into the models' pin capacitances, so the block is timed here without the driving cells.
  file mkdir $build/views_ports
  set sdc $build/views_ports/evb_${mode}_pins.sdc
  copy_sdc_without $views/evb_${mode}_propagated.sdc $sdc driving_cell
  read_sdc $sdc

  # Bit 0, the middle bit and the top bit of each bus, and every single-bit port. In shift the
  # functional ports take the scan budgets, so a few of them stand for the rest.
  set patterns [dict get {
    func {adc_* page_* free_* reg_*}
    shift {scan_in* scan_out* adc_valid page_ready free_valid reg_req page_valid reg_ack}
  } $mode]
  set sample {}
  set buses [dict create]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend sample $name
    }
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    foreach bit [lsort -unique -integer [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]] {
      lappend sample "$bus\[$bit\]"
    }
  }

  # Each port with the sign-off derate and again without it, since write_timing_model leaves the
  # derate out. The worst path end counts for each clock edge, as in the models.
  set channel [open $build/views_ports/ports_${mode}_$corner.txt w]
  puts $channel "MODE\t$mode\t$corner"
  foreach derate {derated underated} {
    if {$derate eq "underated"} { unset_timing_derate }
    foreach name [lsort -dictionary $sample] {
      set port [get_ports $name]
      set input [expr {[get_property $port direction] eq "input"}]
      if {!$input && $derate eq "derated"} {
        puts $channel "LOAD\t$name\t[format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]"
      }
      foreach delay {max min} {
        foreach rf {rise fall} {
          if {$input} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set ends [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
          } else {
            set check out_$delay
            set ends [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
          }
          set values [dict create]
          foreach end $ends {
            set far [get_full_name [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]]
            if {$input && [$end is_check]} {
              set edge [$end target_clk_edge]
              set clock [$edge clock]
              set edge_rf [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
              set data [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
              if {$check eq "setup"} {
                set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
              } else {
                set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
              }
            } elseif {!$input && [$end is_output_delay]} {
              # Outputs are taken as launched on the rising edge, as by every flop of the kit. A falling
              # launch would give the model a falling_edge arc, which the check refuses as untimed.
              set clock [get_property $end startpoint_clock]
              set edge_rf rise
              set value [expr {[$end data_arrival_time] - [$clock time rise]}]
            } else {
              puts $channel "SKIP\t$name\t$check\t$rf\t$far"
              continue
            }
            set key [list [get_full_name [get_property $clock sources]] $edge_rf]
            if {![dict exists $values $key] || [lindex [dict get $values $key] 0] < $value} {
              dict set values $key [list $value $far]
            }
          }
          if {![dict size $values]} { puts $channel "NONE\t$name\t$check\t$rf\t$derate" }
          dict for {key entry} $values {
            lassign $entry value far
            puts $channel [join [list VALUE $name $check $rf {*}$key [format %.5f [expr {$value * 1e9}]] $derate [llength $ends] $far] \t]
          }
        }
      }
    }
  }
  puts $channel DONE
  close $channel
}
