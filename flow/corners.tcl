set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# One mode at one corner, as the reports and sign-off see it.
proc open_corner {name mode corner} {
  foreach lib [set ::${corner}_libs] { read_liberty $lib }
  read_db $::build/$name.odb
  read_sdc $::constraints_dir/evb_$mode.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# One mode at both corners, for the repairs. The modes get sessions of their own, because a port that
# both SDCs constrain cannot take a second input delay once the first has a reference pin.
proc open_corners {name mode} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
  }
  read_db $::build/$name.odb
  read_sdc $::constraints_dir/evb_$mode.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# Clock sinks below a net, through clock gates and buffers.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
  }
  return $sinks
}
