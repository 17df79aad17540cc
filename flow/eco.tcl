source [file join [file dirname [info script]] kit.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir extraction.tcl]
set step [setting ECO_STEP repair]
set round [setting ECO_ROUND 1]
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$step ni {repair route extract check record finish}} { error "no ECO step $step" }
set started [clock seconds]
set hold_margin 0.03
set setup_margin 0.05
set delay_cell sg13g2_dlygate4sd3_1

# ROUNDS
# Round 0 is the routed database as the route stage left it, and only its checks run. Round 1
# repairs it on its extracted wires and routes again, and each later round does the same on the
# result of the round before, as long as that result still fails setup, hold or a slew or
# capacitance limit in a mode at a corner, has an open net, or breaks an antenna rule. Each round
# that repairs routes the clock trunk nets afresh (see NETS FOR THE ROUTER), which moves the clocks
# by a few tens of picoseconds, so a round can leave a setup miss that the round before did not
# have, and the new wires of those nets can break an antenna rule that the round's antenna passes
# do not all mend. A round after one that left only antenna violations changes no cell: its route
# step routes the nets that break a rule again and repairs them.
proc database {round} {
  expr {$round == 0 ? "route" : "eco_round$round"}
}

proc read_text {path} {
  if {![file exists $path]} { error "$path is missing" }
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc round_runs {round} {
  if {$round <= 1} { return 1 }
  set previous [expr {$round - 1}]
  return [regexp -line {^extracted (hold|setup) fails|^electrical violations remain|^open nets remain|^antenna violations remain} \
    [read_text $::build/reports/eco_round$previous.txt]]
}

# Antenna violations on a routed round's database: for round 0 from the record step's own check of
# route.odb, for a later round from its route step's last check.
proc round_antennas {round} {
  if {$round == 0} {
    set path $::build/reports/eco_round0_antennas.txt
    set pattern {^(\d+) antenna violations on route.odb}
  } else {
    set path $::build/reports/eco_round${round}_route.txt
    set pattern {(\d+) antenna violations left}
  }
  if {![regexp -line $pattern [read_text $path] -> count]} { error "no antenna count in $path" }
  return $count
}

# The round's database exists only if this round routed, because make removes it first.
proc round_routed {round} {
  expr {[round_runs $round] && [file exists $::build/[database $round].odb]}
}

proc runtime {} {
  format "runtime %d s" [expr {[clock seconds] - $::started}]
}

# Figures of one mode at one corner, from the check step's report.
proc read_check {round mode corner} {
  set path $::build/reports/eco_round${round}_${mode}_$corner.txt
  set text [read_text $path]
  set figures [dict create]
  foreach {key pattern} {
    setup_wns {^worst setup slack +(\S+) ns}
    hold_wns {^worst hold slack at registers +(\S+) ns}
    setup {^failing setup endpoints +(\d+)}
    hold {^failing hold endpoints +(\d+)}
    ports {^failing hold output ports +(\d+)}
    electrical {^electrical violations +(\d+)}
    open {^open nets in the extraction +(\d+)}
    runtime {^runtime (\d+) s}
  } {
    if {![regexp -line $pattern $text -> value]} { error "no $key in $path" }
    dict set figures $key $value
  }
  return $figures
}

# Registers that take the 48-bit timestamp compare of a merge node: the key registers of the four
# pair nodes and the two strip nodes, and the flag and channel bits that the root node keeps.
proc compare_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_core\.u_merge\..*\.u_(node|strip_node|root_node)\.key_q\\?\[\d+\\?\]} [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/D"]
    }
  }
  if {![llength $pins]} { error "no timestamp compare registers found under u_core.u_merge" }
  return [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $pins]
}

proc setup_slacks {pins} {
  lmap pin $pins { get_property $pin slack_max }
}

proc compare_summary {slacks} {
  set timed [lsearch -all -inline -not $slacks INF]
  if {![llength $timed]} { return "not timed" }
  set failing [llength [lmap slack $timed { if {$slack < 0} { set slack } else continue }]]
  format "worst %.3f ns, %d of %d failing" [tcl::mathfunc::min {*}$timed] $failing [llength $timed]
}

proc corner_hold {pin corner} {
  set paths [find_timing_paths -to $pin -path_delay min -scenes $corner]
  if {![llength $paths]} { return INF }
  get_property [lindex $paths 0] slack
}

# An endpoint needs more delay while its hold in the session is under the margin, or under the
# target at a corner where the check found it failing.
proc hold_short {pin wanted} {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < $::hold_margin} { return 1 }
  dict for {corner target} $wanted {
    set slack [corner_hold $pin $corner]
    if {$slack ne "INF" && $slack < $target} { return 1 }
  }
  return 0
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Pins over a slew or capacitance limit in the session, as {pin check} pairs.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set violators {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> name]} {
      set check $name
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} {
      lappend violators [list $pin_name $check]
    }
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $violators] != $count} {
    error "read [llength $violators] electrical violators from report_check_types, the timer counts $count"
  }
  # The timer's lists and counts leave out a pin whose slack is within its rounding tolerance of
  # zero (on r09, SRAM read outputs up to 0.36 fF over 64 fF), which sign-off fails (see the check
  # step). A report of the worst pins without that filter marks them violated, so every such pin
  # is taken in the round that finds it.
  foreach check {slew capacitance} {
    if {[sta::max_${check}_check_slack_limit] >= 0} continue
    sta::redirect_string_begin
    report_check_types -max_$check -max_count 1000 -no_line_splits
    set text [sta::redirect_string_end]
    set listed 0
    set rows 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \((VIOLATED|MET)\)$} $line -> pin_name status]} {
        incr rows
        if {$status ne "VIOLATED"} continue
        incr listed
        if {[lsearch -exact -index 0 $violators $pin_name] < 0} { lappend violators [list $pin_name $check] }
      }
    }
    if {!$listed} { error "max $check slack is under zero, but report_check_types names no violated pin" }
    if {$listed == $rows} { error "every one of the $rows worst max $check pins is violated, more may be" }
  }
  return $violators
}

proc barred {name patterns} {
  expr {[llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]] > 0}
}

# The next drive strength of the same cell, or nothing.
proc stronger_cell {master_name barred_cells} {
  if {[barred $master_name $barred_cells] || ![regexp {^(.*_)(\d+)$} $master_name -> base size]} { return "" }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}*] {
    set name [get_name $cell]
    set other [string range $name [string length $base] end]
    if {![string is digit -strict $other] || $other <= $size || [barred $name $barred_cells]} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    lappend sizes $other
  }
  if {![llength $sizes]} { return "" }
  return $base[lindex [lsort -integer $sizes] 0]
}

proc worst_slack {pin_names property} {
  set worst INF
  foreach pin_name $pin_names {
    set slack [get_property [get_pins $pin_name] $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc format_slack {slack} {
  if {$slack eq "INF"} { return INF }
  format %.3f $slack
}

# ELECTRICAL
# repair_design sizes by its own wire estimate and leaves pins that fail on the extracted wires,
# so each pin that the timer still finds over its limit gets one change of its own. A driver with
# a stronger size of the same cell is resized. Otherwise a buffer goes at the pin: before an input
# pin whose driver has no stronger size (a hold delay cell), or after an output that cannot be
# resized (an SRAM data output). A change is undone if hold at the pins behind it falls under the
# margin, or setup under zero. Registers are not resized, for the reason given at the repair
# below. The SPEF still holds the wires that the func buffers split, so the shift session leaves
# the pins that func repaired.
proc repair_electrical {round mode barred_cells} {
  set skipped {}
  if {$mode ne "func"} {
    set text [read_text $::build/reports/eco_round${round}_func_changes.txt]
    foreach line [split $text \n] {
      if {[regexp {^  (\S+) +max (slew|capacitance) } $line -> pin_name]} { lappend skipped $pin_name }
    }
  }
  set actions {}
  set drivers {}
  foreach violator [electrical_violators] {
    lassign $violator pin_name check
    if {$pin_name in $skipped} continue
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { error "no driver on the net of $pin_name" }
    set driver_name [get_full_name $driver]
    if {$driver_name in $drivers} continue
    lappend drivers $driver_name
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master_name [[$inst getMaster] getName]
    set stronger [stronger_cell $master_name $barred_cells]
    set cell_name [string map [list $::routing_master $::sram_master] $master_name]
    if {$stronger ne ""} {
      set watched [list $driver_name]
    } elseif {[get_property $pin direction] eq "input"} {
      set watched [list $pin_name]
    } else {
      set watched [lmap load [get_pins -of_objects $net -filter "direction == input"] { get_full_name $load }]
    }
    set hold_before [worst_slack $watched slack_min]
    if {$stronger ne ""} {
      replace_cell [$inst getName] $stronger
      set action "$cell_name $driver_name resized to $stronger"
    } else {
      # insert_buffer adds a number to the names, so the buffer is known by what it returns.
      set name eco_electrical_${round}_${mode}_
      if {[get_property $pin direction] eq "input"} {
        set loads [list $pin]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} { lappend loads $load }
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name $name -net_name ${name}net \
          -location [pin_location $pin]]
      } else {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -buffer_name $name \
          -net_name ${name}net -location [pin_location $pin]]
      }
      set action "sg13g2_buf_2 [get_full_name $buffer] after $cell_name $driver_name"
    }
    set hold_after [worst_slack $watched slack_min]
    set setup_after [worst_slack $watched slack_max]
    set failed ""
    if {$hold_after ne "INF" && $hold_after < $::hold_margin && ($hold_before eq "INF" || $hold_after < $hold_before)} {
      set failed "hold [format_slack $hold_after] ns"
    } elseif {$setup_after ne "INF" && $setup_after < 0} {
      set failed "setup [format_slack $setup_after] ns"
    }
    if {$failed ne ""} {
      if {$stronger ne ""} {
        replace_cell [$inst getName] $master_name
      } else {
        remove_buffers $buffer
      }
      set action "$action undone, $failed"
    }
    lappend actions [format "  %-48s max %-12s %s, hold %s to %s ns" $pin_name $check $action \
      [format_slack $hold_before] [format_slack $hold_after]]
  }
  return $actions
}

# REPAIR
# One mode at both corners on the extracted wires of the round's input. A repair runs only for what
# fails in the check of that input: electrical limits, setup, hold. Cells that repair leaves alone are
# locked while the new and resized ones are legalized, and every net on a cell that changed or moved
# loses its wires, so the router redraws only those.
if {$step eq "repair"} {
  if {$round == 0 || ![round_runs $round]} { exit }
  set previous [expr {$round - 1}]
  set input [expr {$mode eq "func" ? [database $previous] : "eco_round${round}_func"}]
  set output eco_round${round}_$mode
  set failing [dict create setup 0 hold 0 electrical 0 open 0]
  foreach check_corner {slow fast} {
    set figures [read_check $previous $mode $check_corner]
    foreach key {setup hold electrical open} {
      dict set failing $key [expr {max([dict get $failing $key], [dict get $figures $key])}]
    }
  }
  # Drivers whose extracted net missed a pin in any check of the round before: their nets are
  # routed again.
  set open_drivers {}
  foreach check_mode {func shift} {
    foreach check_corner {slow fast} {
      set text [read_text $build/reports/eco_round${previous}_${check_mode}_$check_corner.txt]
      if {![regexp {\ndrivers whose extracted net misses a pin\n((?:  [^\n]*\n?)+)} $text -> listed]} continue
      foreach line [split [string trimright $listed] \n] {
        set driver [string trim $line]
        if {$driver ni $open_drivers} { lappend open_drivers $driver }
      }
    }
  }
  if {[llength $open_drivers] < [dict get $failing open]} {
    error "the checks of round $previous count [dict get $failing open] open nets but list [llength $open_drivers] drivers"
  }
  set compare_path $build/reports/eco_round${round}_compare.txt
  set compare [open $compare_path [expr {$mode eq "func" ? "w" : "a"}]]
  if {![dict get $failing hold] && ![dict get $failing setup] && ![dict get $failing electrical] && ![llength $open_drivers]} {
    puts $compare "$mode mode: no hold repair, nothing fails on the extracted wires of [database $previous]\n"
    close $compare
    file copy -force $build/$input.odb $build/$output.odb
    set report [open $build/reports/${output}_changes.txt w]
    puts $report "0 cells added or resized, 0 nets unrouted for the router"
    puts $report "nothing fails in $mode mode on the extracted wires of [database $previous]"
    puts $report [runtime]
    close $report
    exit
  }

  set ::clock_tree_built 1
  open_corners $input $mode
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  use_routing_abstract {slow fast}
  # No estimate here (EST-0027): with one, the resizer estimates again every net on a resized cell
  # and loses the extracted detours, so setup after repair read 4 ns better than without.
  foreach spef_corner {slow fast} { read_spef -corner $spef_corner $build/eco_round${previous}_$spef_corner.spef }
  source [file join $flow_dir slack.tcl]
  write_slack_report $build/reports/${output}_before.txt \
    "round $round, $mode mode before repair, slow and fast corners, extracted wires of [database $previous]"

  # Hold that each endpoint of the check's list must reach in this session, by corner.
  set targets [dict create]
  foreach check_corner {slow fast} {
    set text [read_text $build/reports/eco_round${previous}_${mode}_$check_corner.txt]
    if {![regexp {\nhold failing endpoints\n((?:  [^\n]*\n?)+)} $text -> listed]} continue
    foreach line [split [string trimright $listed] \n] {
      lassign $line pin_name slack
      if {![llength [get_pins -quiet $pin_name]]} continue
      set start [corner_hold [get_pins $pin_name] $check_corner]
      if {$start eq "INF"} continue
      dict set targets $pin_name $check_corner [expr {$start + $hold_margin - $slack}]
    }
  }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set repairs {}

  remove_fillers
  global_route -start_incremental

  # Registers keep their cells through electrical and setup repair, because resizing one takes the
  # wires off its clock net, and the new clock route then moves hold on every register of that leaf.
  # A dont_touch on them would also stop buffering in front of their pins (RSZ-3006), so their
  # other sizes are barred instead.
  set register_cells {sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
  # The new nets of this session have no wires (no estimate, see above), so a buffer looks as strong
  # here as it is at its pins alone. On r09's second round, repair_design with 2% margins split the
  # synchronized core reset of clk_smp into 1x buffers of twelve loads, which read 282 fF and
  # 1.28 ns once routed, and setup fell to -0.299 ns. The 1x buffers are barred from these repairs,
  # and repair_design runs to the limits themselves, so it changes only nets that fail them.
  set weak_cells {sg13g2_buf_1}
  set_dont_use [concat $register_cells $weak_cells]
  set electrical_actions {}
  if {[dict get $failing electrical]} {
    repair_design
    lappend repairs electrical
    set electrical_actions [repair_electrical $round $mode [concat $dont_use $register_cells]]
  }
  # Setup repair takes the worst tenth of the failing endpoints in four passes at most, because the
  # detours of r06 left thousands failing and an unbounded repair does not end in a session. It
  # removes no buffer, so the hold buffers of earlier rounds stay. It repairs to a margin, because
  # the clock trunks that this round routes again move the clocks: on r08a's first round a second
  # round cost one merge skid register 0.031 ns of capture clock (build/r08e).
  if {[dict get $failing setup]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -max_passes 4 -skip_buffer_removal
    lappend repairs setup
  }
  unset_dont_use [concat $register_cells $weak_cells]
  set_dont_use $dont_use

  # HOLD
  # Endpoints that repair_timing leaves (RSZ-0064) get delay cells at the register pin, one at a
  # time, as long as setup at that endpoint stays met. So do endpoints that fail in the one-corner
  # check but not in this session, where the other corner shifts a divided clock's latency: each
  # must gain what it misses there, plus the margin.
  set pins [compare_pins]
  set delay_cells 0
  set unrepaired {}
  if {[dict get $failing hold]} {
    set compare_before [setup_slacks $pins]
    repair_timing -hold -hold_margin $hold_margin
    lappend repairs hold
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      dict set candidates [get_full_name [get_property $path endpoint]] {}
    }
    dict for {pin_name wanted} $targets {
      dict set candidates $pin_name $wanted
    }
    dict for {pin_name wanted} $candidates {
      if {[string first / $pin_name] < 0} {
        lappend unrepaired [list $pin_name [get_property [get_ports $pin_name] slack_min] "output port"]
        continue
      }
      set pin [get_pins $pin_name]
      set location [pin_location $pin]
      set reason "eight delay cells"
      for {set count 0} {$count < 8} {incr count} {
        if {![hold_short $pin $wanted]} { set reason ""; break }
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup <= 0} { set reason "setup [format %.3f $setup]"; break }
        set name eco_hold_${round}_${mode}_[incr delay_cells]
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
          -location $location]
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < 0} {
          if {[llength $cell] != 1} { error "delay cell $name not found" }
          remove_buffers $cell
          incr delay_cells -1
          set reason "setup [format %.3f $setup] with one more delay cell"
          break
        }
      }
      if {$reason ne "" && [hold_short $pin $wanted]} {
        lappend unrepaired [list $pin_name [get_property $pin slack_min] $reason]
      }
    }
    set compare_after [setup_slacks $pins]

    # Timestamp compare endpoints, setup before and after hold repair
    puts $compare "$mode mode: setup slack at the D pins of the [llength $pins] timestamp compare registers of the merge tree,"
    puts $compare "worst of slow and fast, before and after hold repair (repair_timing -hold and delay cells)"
    puts $compare "$mode before hold repair: [compare_summary $compare_before]"
    puts $compare "$mode after hold repair:  [compare_summary $compare_after]"
    set pushed 0
    foreach old $compare_before new $compare_after {
      if {$old ne "INF" && $new ne "INF" && $old >= 0 && $new < 0} { incr pushed }
    }
    puts $compare "$mode pushed below zero by hold repair: $pushed"
    if {[compare_summary $compare_after] ne "not timed"} {
      puts $compare [format "%-72s %9s %9s %9s" endpoint before_ns after_ns change_ns]
      foreach pin $pins old $compare_before new $compare_after {
        if {$old eq "INF" || $new eq "INF"} {
          puts $compare [format "%-72s %9s %9s" [get_full_name $pin] $old $new]
        } else {
          puts $compare [format "%-72s %9.3f %9.3f %9.3f" [get_full_name $pin] $old $new [expr {$new - $old}]]
        }
      }
    }
    puts $compare ""
  } else {
    puts $compare "$mode mode: no hold repair, hold is met on the extracted wires of [database $previous]\n"
  }
  close $compare

  # LEGALIZATION
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # Buffers that repair_design drops along a wire over an SRAM column can be 300 um from a free row.
  # Where locked neighbours leave no room, every cell may move.
  set legalized [expr {![catch {detailed_placement -max_displacement {600 600}} message]}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  if {!$legalized} {
    puts "legalizing with every cell free: $message"
    detailed_placement -max_displacement {600 600}
  }

  # NETS FOR THE ROUTER
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  # The nets with the clock_trunk rule are routed again from their guides in every round. On r07 the
  # router kept their wires through the first ECO round but left 19 of them open at one pin without a
  # marker, and stopped on another in the second round (DRT-0206); routed afresh, as in the route
  # stage, they connect.
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
    incr rule_nets
  }
  set open_nets 0
  foreach driver $open_drivers {
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} { set pin [get_ports -quiet $driver] }
    if {![llength $pin]} { error "open net's driver $driver is not in [database $previous]" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set touched [$net getName] $net
    incr open_nets
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  write_slack_report $build/reports/${output}_after.txt \
    "round $round, $mode mode after repair, slow and fast corners, extracted and estimated wires"
  use_kit_abstract
  global_connect

  set report [open $build/reports/${output}_changes.txt w]
  puts $report "[llength $changed] cells added or resized, [dict size $touched] nets unrouted for the router ($rule_nets with the clock_trunk rule, $open_nets open in the round before)"
  puts $report "repairs: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"
  puts $report "$delay_cells delay cells ($delay_cell) where repair_timing -hold left a miss in the session or in the check, $removed cells removed"
  puts $report "legalized [expr {$legalized ? {with unchanged cells locked} : {with every cell free}}]"
  puts $report "electrical repairs at pins that repair_design left over a limit: [llength $electrical_actions]"
  foreach line $electrical_actions { puts $report $line }
  puts $report "hold endpoints left unrepaired in this session: [llength $unrepaired]"
  foreach item $unrepaired {
    lassign $item pin_name slack reason
    puts $report [format "  %-72s %9.3f  %s" $pin_name $slack $reason]
  }
  puts $report [runtime]
  close $report
  save_stage $output
  exit
}

# DETAILED ROUTE
# The nets that the round's repairs opened, then antenna repair, as in the route stage.
proc count_markers {path} {
  if {![file exists $path]} { return 0 }
  regexp -all -line {^\s*violation type} [read_text $path]
}

if {$step eq "route"} {
  if {$round == 0 || ![round_runs $round]} { exit }
  set antennas_before [round_antennas [expr {$round - 1}]]
  set changed 0
  set reopened 0
  foreach repair_mode {func shift} {
    set text [read_text $build/reports/eco_round${round}_${repair_mode}_changes.txt]
    if {![regexp {^(\d+) cells added or resized} $text -> count]} { error "no cell count in eco_round${round}_${repair_mode}_changes.txt" }
    incr changed $count
    if {[regexp {(\d+) open in the round before} $text -> count]} { incr reopened $count }
  }
  if {!$changed && !$reopened && !$antennas_before} {
    puts "round $round changed no cell and found no open net, so nothing is routed"
    exit
  }
  foreach lib $slow_libs { read_liberty $lib }
  read_db $build/eco_round${round}_shift.odb
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set drc $build/reports/eco_round${round}_drc
  # With no cell changed and no net reopened, the repair step unrouted nothing. The nets with the
  # clock_trunk rule are then unrouted here, as in every round, and so are the nets that break an
  # antenna rule; the router routes them again from their guides, every other wire kept, and the
  # passes below repair what still breaks a rule. On route.odb of this flow, with the rule nets' wires
  # kept, the router began at about 1,340 markers, and at 1,311 after three iterations.
  if {!$changed && !$reopened} {
    set listed $build/reports/eco_round${round}_antennas_0.txt
    set count [check_antennas -report_file $listed]
    set block [ord::get_db_block]
    set names {}
    foreach {- name} [regexp -all -inline -line {^Net: (\S+)} [read_text $listed]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "antenna net $name of $listed is not in eco_round${round}_shift.odb" }
      lappend names $name
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    if {[llength $names] != $count || !$count} {
      error "check_antennas counts $count nets on eco_round${round}_shift.odb and its report lists [llength $names]"
    }
    set rule_nets 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr rule_nets
    }
    puts "antenna repair alone: $count nets that break a rule and $rule_nets nets with the clock_trunk rule unrouted"
  }
  detailed_route -output_drc ${drc}_1.rpt -verbose 1
  set passes 1
  for {set pass 2} {$pass <= 4} {incr pass} {
    set antennas [check_antennas -report_file $build/reports/eco_round${round}_antennas_[expr {$pass - 1}].txt]
    if {!$antennas || $pass == 4} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    detailed_route -output_drc ${drc}_$pass.rpt -verbose 1
    set passes $pass
  }
  global_connect
  save_stage eco_round$round
  set report [open $build/reports/eco_round${round}_route.txt w]
  puts $report "$passes detailed route passes, [count_markers ${drc}_$passes.rpt] DRC markers after the last, $antennas antenna violations left"
  puts $report "cells changed $changed, nets open in the round before $reopened, antenna violations in the round before $antennas_before"
  puts $report [runtime]
  close $report
  exit
}

# EXTRACTION
# One corner a session, from the round's routed database. Nothing is saved after it, because
# extract_parasitics drops the router's patches. Both modes read the same SPEF.
if {$step eq "extract"} {
  if {![round_routed $round]} { exit }
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_db $build/[database $round].odb
  extract_corner $corner
  set spef $build/eco_round${round}_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} { error "no parasitics written for [database $round] at $corner" }
  set report [open $build/reports/eco_round${round}_extract_$corner.txt w]
  puts $report [runtime]
  close $report
  exit
}

# CHECK
# One mode at one corner a session, as sign-off times them, on the extracted wires.
if {$step eq "check"} {
  if {![round_routed $round]} { exit }
  set ::clock_tree_built 1
  open_corner [database $round] $mode $corner
  read_spef $build/eco_round${round}_$corner.spef
  # CONNECTIVITY
  # A net whose extracted network does not reach every pin is open in the layout, whatever the router
  # reported: r07's 19 open clock nets showed here as partially annotated drivers.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no partially unannotated driver count in report_parasitic_annotation"
  }
  set open_nets {}
  if {$partial} {
    regexp {Found \d+ partially unannotated drivers\.\n(.*)$} $annotation -> listed
    foreach line [split $listed \n] {
      if {[regexp {^ (\S+)$} $line -> driver]} { lappend open_nets $driver }
    }
  }
  source [file join $flow_dir slack.tcl]
  set path $build/reports/eco_round${round}_${mode}_$corner.txt
  write_slack_report $path "round $round, [database $round].odb, $mode mode, $corner corner, extracted wires"

  # Output ports are listed apart and left out of the count, as sign-off's hold items leave them out.
  # Against the shift SDC's [0, 20] ns port budget they miss here by about 0.1 ns at fast.
  set failing {}
  set ports {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} continue
    set name [get_full_name [get_property $path_end endpoint]]
    if {[string first / $name] < 0} {
      lappend ports [list $name $slack]
    } else {
      lappend failing [list $name $slack]
    }
  }
  set register_hold INF
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[string first / [get_full_name [get_property $path_end endpoint]]] >= 0 && ($register_hold eq "INF" || $slack < $register_hold)} {
      set register_hold $slack
    }
  }
  set setup_failing 0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} { incr setup_failing }
  }
  # Fanout is left out of the count: sta::max_fanout_violation_count crashes on this database.
  # The timer counts no pin whose slack is within its rounding tolerance of zero: on r08f it counted
  # none while SRAM 5's B_DOUT[27] drove 64.36 fF against 64 fF, which sign-off fails. A check whose
  # worst slack is under zero counts one pin at least.
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  if {!$slew && [sta::max_slew_check_slack_limit] < 0} { set slew 1 }
  if {!$capacitance && [sta::max_capacitance_check_slack_limit] < 0} { set capacitance 1 }

  set report [open $path a]
  puts $report ""
  puts $report "compare registers setup      [compare_summary [setup_slacks [compare_pins]]]"
  puts $report "failing setup endpoints      $setup_failing"
  if {$register_hold ne "INF"} { set register_hold [format %.3f $register_hold] }
  puts $report "worst hold slack at registers $register_hold ns"
  puts $report "failing hold endpoints       [llength $failing]"
  puts $report "failing hold output ports    [llength $ports]"
  puts $report "electrical violations        [expr {$slew + $capacitance}] (max slew $slew, max capacitance $capacitance)"
  puts $report "open nets in the extraction  $partial"
  puts $report [runtime]
  if {[llength $open_nets]} {
    puts $report ""
    puts $report "drivers whose extracted net misses a pin"
    foreach driver $open_nets { puts $report "  $driver" }
  }
  foreach {title items} [list "hold failing endpoints" $failing "hold failing output ports" $ports] {
    if {![llength $items]} continue
    puts $report ""
    puts $report $title
    foreach item [lsort -real -index 1 $items] {
      puts $report [format "  %-72s %9.3f" {*}$item]
    }
  }
  close $report
  exit
}

# ROUND RECORD
# What the round repaired, how long it took, and its result at each mode and corner. The database's
# hash makes the record change with it, so the next round's stamp follows the database.
proc check_rows {round} {
  set rows {}
  set failing 0
  set setup_failing 0
  set open 0
  set electrical 0
  lappend rows [format "%-6s %-6s %10s %8s %10s %8s %10s %10s %5s" mode corner setup_ns failing hold_ns failing port_hold electrical open]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set figures [read_check $round $mode $corner]
      lappend rows [format "%-6s %-6s %10s %8d %10s %8d %10d %10d %5d" $mode $corner [dict get $figures setup_wns] \
        [dict get $figures setup] [dict get $figures hold_wns] [dict get $figures hold] [dict get $figures ports] \
        [dict get $figures electrical] [dict get $figures open]]
      incr failing [dict get $figures hold]
      incr setup_failing [dict get $figures setup]
      set open [expr {max($open, [dict get $figures open])}]
      set electrical [expr {max($electrical, [dict get $figures electrical])}]
    }
  }
  return [list $rows $failing $open $electrical $setup_failing]
}

if {$step eq "record"} {
  set lines {}
  set previous [expr {$round - 1}]
  if {![round_runs $round]} {
    set text [read_text $build/reports/eco_round$previous.txt]
    if {[regexp -line {^extracted hold met} $text]} {
      lappend lines "round $round not run: round $previous met setup, hold and the slew and capacitance limits on its extracted wires, with no open net and no antenna violation"
    } elseif {[regexp -line {not run} $text]} {
      lappend lines "round $round not run: round $previous was not run"
    } else {
      lappend lines "round $round not run: round $previous changed no cell, so nothing was routed"
    }
  } else {
    set seconds 0
    if {$round == 0} {
      lappend lines "round 0: route.odb as the route stage left it"
      # The route stage's antenna passes can leave violations, which only a later round repairs.
      read_db $build/route.odb
      set count [check_antennas -report_file $build/reports/eco_round0_antennas_check.txt]
      set out [open $build/reports/eco_round0_antennas.txt w]
      puts $out "$count antenna violations on route.odb"
      close $out
    } else {
      lappend lines "round $round: repair of [database $previous].odb on its extracted wires"
      foreach repair_mode {func shift} {
        set text [read_text $build/reports/eco_round${round}_${repair_mode}_changes.txt]
        lappend lines "$repair_mode: [lindex [split $text \n] 0]; [lindex [split $text \n] 1]"
        if {[regexp -line {^(\d+) delay cells} $text -> count]} { lappend lines "$repair_mode: $count delay cells" }
        regexp -line {^runtime (\d+) s} $text -> value
        incr seconds $value
      }
      if {[round_routed $round]} {
        set text [read_text $build/reports/eco_round${round}_route.txt]
        lappend lines "route: [lindex [split $text \n] 0]"
        regexp -line {^runtime (\d+) s} $text -> value
        incr seconds $value
      } else {
        lappend lines "route: not run, the repairs changed no cell and no net was open"
      }
    }
    if {[round_routed $round]} {
      lassign [check_rows $round] rows failing open electrical setup_failing
      foreach mode {func shift} {
        foreach corner {slow fast} {
          incr seconds [dict get [read_check $round $mode $corner] runtime]
        }
      }
      foreach corner {slow fast} {
        regexp -line {^runtime (\d+) s} [read_text $build/reports/eco_round${round}_extract_$corner.txt] -> value
        incr seconds $value
      }
      lappend lines "" "extracted result of [database $round].odb, one mode and corner a session:" {*}$rows
      lappend lines "(hold_ns and its failing count are at register pins; port_hold counts output ports apart)" ""
      regexp -line {^compare registers setup +(.*)$} [read_text $build/reports/eco_round${round}_func_slow.txt] -> extracted
      lappend lines "compare registers, func slow setup on the extracted wires: $extracted"
      if {$round > 0} {
        set text [read_text $build/reports/eco_round${round}_compare.txt]
        foreach line [split $text \n] {
          if {[regexp {^(func|shift)( mode: no hold repair| before| after| pushed)} $line]} { lappend lines "compare registers, $line" }
        }
      }
      lappend lines "runtime $seconds s"
      if {$failing} {
        lappend lines "extracted hold fails at $failing endpoints over the four checks"
      } else {
        lappend lines "extracted hold met in both modes at both corners"
      }
      if {$setup_failing} {
        lappend lines "extracted setup fails at $setup_failing endpoints over the four checks"
      }
      if {$electrical} {
        lappend lines "electrical violations remain at up to $electrical pins in a check"
      }
      if {$open} {
        lappend lines "open nets remain: $open in a check"
      }
      set antennas [round_antennas $round]
      if {$antennas} {
        lappend lines "antenna violations remain: $antennas nets on the routed wires"
      }
      lappend lines "database [database $round].odb [lindex [exec sha256sum $build/[database $round].odb] 0]"
    }
  }
  set out [open $build/reports/eco_round$round.txt.new w]
  puts $out [join $lines \n]
  close $out
  file rename -force $build/reports/eco_round$round.txt.new $build/reports/eco_round$round.txt
  exit
}

# RESULT
# eco.odb is the last round that routed. The summary names what still fails there.
if {$step eq "finish"} {
  set rounds [setting ECO_ROUNDS 6]
  set last 0
  set lines [list "ECO rounds on extracted wires, at most $rounds after the routed database" ""]
  for {set index 0} {$index <= $rounds} {incr index} {
    set text [read_text $build/reports/eco_round$index.txt]
    lappend lines {*}[split [string trimright $text] \n] ""
    if {[regexp -line {^database } $text]} { set last $index }
  }
  file copy -force $build/[database $last].odb $build/eco.odb

  lassign [check_rows $last] rows failing open electrical setup_failing
  if {$electrical} {
    lappend lines "eco.odb is [database $last].odb: up to $electrical pins over a slew or capacitance limit in a check"
  }
  if {$setup_failing} {
    lappend lines "eco.odb is [database $last].odb: extracted setup fails at $setup_failing endpoints over the four checks"
  }
  if {!$failing} {
    lappend lines "eco.odb is [database $last].odb: extracted hold met in both modes at both corners"
  } else {
    set cause [expr {$last == $rounds ? "after the last of $rounds rounds" : "and round [expr {$last + 1}] changed no cell"}]
    lappend lines "eco.odb is [database $last].odb: extracted hold still fails at $failing endpoints over the four checks, $cause"
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set text [read_text $build/reports/eco_round${last}_${mode}_$corner.txt]
        if {![regexp {\nhold failing endpoints\n((?:  [^\n]*\n?)+)} $text -> listed]} continue
        lappend lines "$mode $corner:" {*}[split [string trimright $listed] \n]
      }
    }
  }
  if {$open} {
    lappend lines "eco.odb is open: $open nets of [database $last].odb miss a pin in its extraction"
  }
  set antennas [round_antennas $last]
  if {$antennas} {
    lappend lines "eco.odb breaks an antenna rule: $antennas nets of [database $last].odb on its routed wires"
  }
  set out [open $build/reports/eco.txt w]
  puts $out [join $lines \n]
  close $out
  if {$open} { error "$open nets of [database $last].odb are open in its extraction (reports/eco.txt)" }
  if {$antennas} { error "$antennas nets of [database $last].odb break an antenna rule (reports/eco.txt)" }
  exit
}
