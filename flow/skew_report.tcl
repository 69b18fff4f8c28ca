# GLOBAL_ROUTE=1 judges a placed tree at global route, since the placement
# estimate takes a clock net around a macro as a straight wire.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner]
set design_file $::env(DB)
source flow/read_design.tcl

set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  read_sdc constraints/func.sdc
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  read_sdc constraints/func.sdc
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_sdc constraints/func.sdc
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# sram lead, with the constraints as read
source flow/sram_clock.tcl
set sram_lines [sram_report $corner]

# Uncertainty is taken out, so that a path end's clock skew is the launch
# arrival less the capture arrival less the reconvergence credit.
set_clock_uncertainty 0 [all_clocks]
set_cmd_units -time ns -capacitance fF
set out [open $::env(OUT) w]

# early or late rising arrival at a pin, in ns
proc arrival {name side} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* clk ^ (clock prop)*" [$path tag]] || [string match "* pclk ^ (clock prop)*" [$path tag]]} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    return ""
  }
  if {$side eq "max"} {
    return [expr {1e9 * [tcl::mathfunc::max {*}$times]}]
  }
  return [expr {1e9 * [tcl::mathfunc::min {*}$times]}]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# sinks by the gate or port that heads their branch
sta::find_timing_cmd 1
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock_pins [lmap name {A_CLK B_CLK} {$inst findITerm $name}]
  } elseif {[string match sg13g2_sdfrbpq* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
    set clock_pins [list [$inst findITerm CLK]]
  } else {
    continue
  }
  foreach pin $clock_pins {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set levels 0
    set head ""
    while {$head eq ""} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        set head [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven"}]
      } elseif {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        incr levels
        set net [[[$driver getInst] findITerm A] getNet]
      } else {
        set head "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
    set name [$inst getName]/[[$pin getMTerm] getName]
    set late [arrival $name max]
    if {$late eq ""} {
      continue
    }
    set kind [expr {[$master isBlock] ? "macro" : ([string match sg13g2_slgcp* [$master getName]] ? "gate" : "flop")}]
    dict lappend groups $head [list $name $kind $levels $late [arrival $name min]]
  }
}

puts $out "insertion delay at $corner, late rising arrival, ns"
puts $out [format "%-48s %6s %8s %8s %8s %8s %7s" head sinks min mean max spread levels]
dict for {head sinks} $groups {
  foreach kind {flop gate macro} {
    set chosen [lsearch -all -inline -index 1 $sinks $kind]
    if {![llength $chosen]} {
      continue
    }
    set times [lmap sink $chosen {lindex $sink 3}]
    set levels [lmap sink $chosen {lindex $sink 2}]
    set head_time ""
    if {[string match */GCLK $head]} {
      set head_time [format " (gate output %.3f)" [arrival $head max]]
    }
    puts $out [format "%-48s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-3d %s%s" $head [llength $chosen] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] ${kind}s $head_time]
  }
}

# longest clock nets
# Distance is from the driver to its farthest load, in um, which the
# placement estimate takes as a straight wire.
set reaches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set reach 0
  set loads 0
  foreach pin [$net getITerms] {
    if {$pin ne $driver} {
      lassign [[$pin getInst] getLocation] x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
      incr loads
    }
  }
  lappend reaches [list [expr {$reach / $dbu}] [[$driver getInst] getName] $loads [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
}
puts $out ""
puts $out "clock nets by reach from the driver to the farthest load, um"
foreach row [lrange [lsort -integer -decreasing -index 0 $reaches] 0 14] {
  lassign $row reach name loads x y
  puts $out [format "  %5d  %-48s at (%d, %d), %d loads" $reach $name $x $y $loads]
}

# skew on the engine's worst paths
# Skew here is the launch arrival less the capture arrival less the credit
# for the shared part of the two clock paths, so it adds to the data path.
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 200}]
set rows {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end check_role] ne "setup"} {
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]
  if {![string match u_engine.* $start] || ![string match u_engine.* $finish]} {
    continue
  }
  lappend rows [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end clk_skew]] $start $finish]
  if {[llength $rows] == $count} {
    break
  }
}
if {![llength $rows]} {
  error "no setup path between engine flops"
}
set rows [lsort -real -index 0 $rows]
set skews [lmap row $rows {lindex $row 1}]
set over 0
foreach skew $skews {
  if {$skew > 0.1} {
    incr over
  }
}
puts $out ""
puts $out [format "engine, %d worst setup paths between its flops: skew mean %.3f ns, min %.3f ns, max %.3f ns, over 0.1 ns on %d" \
  [llength $rows] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::min {*}$skews] \
  [tcl::mathfunc::max {*}$skews] $over]
puts $out [format "  %8s %8s  %s" slack skew "startpoint -> endpoint"]
foreach row [lrange $rows 0 19] {
  lassign $row slack skew start finish
  puts $out [format "  %8.3f %8.3f  %s -> %s" $slack $skew $start $finish]
}

# named pairs
# PAIRS holds launch and capture flops in turn, to follow given paths from
# one tree to the next.
if {[info exists ::env(PAIRS)]} {
  foreach {from to} $::env(PAIRS) {
    set end [lindex [sta::find_timing_paths -path_delay max -from [get_pins $from/CLK] -to [get_pins $to/D]] 0]
    if {$end eq ""} {
      error "no path from $from to $to"
    }
    puts $out [format "  pair: skew %.3f ns, slack %.3f ns, %s -> %s" [sta::time_sta_ui [$end clk_skew]] \
      [sta::time_sta_ui [$end slack]] $from $to]
  }
}

puts $out ""
puts $out [join $sram_lines \n]

# clock paths of the worst engine path
lassign [lindex $rows 0] slack skew start finish
puts $out ""
close $out
report_checks -path_delay max -from [get_pins $start] -to [get_pins $finish] -format full_clock_expanded \
  -digits 3 >> $::env(OUT)
