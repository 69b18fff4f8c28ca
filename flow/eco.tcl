set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco"}]
file mkdir $out

# options
# ECO_CORNERS=fast repairs hold as sign-off sees it, with only the fast corner
# loaded. With both corners, the reference register of the port budgets can
# differ from sign-off's, which left input hold about 0.04 ns short.
# ECO_SDC=constraints/shift.sdc repairs hold in shift mode, where rst_n is timed
# as a synchronous input. One session takes one mode, since port delays with a
# reference pin can't be replaced. ECO_IN names the folder of the database and
# SPEF to start from, such as the extracted result of an earlier round, and
# ECO_OUT the folder of the result. ECO_HOLD_MARGIN sets the hold margin, and
# ECO_SETUP_MARGIN the setup slack that setup repair and useful skew aim at (0
# by default), and ECO_HOLD_SETUP_MARGIN the setup slack that hold repair
# leaves (ECO_SETUP_MARGIN by default).
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : $setup_margin}]
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/func.sdc"}]
set start [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build/routed"}]
set design_file $start/final.odb
source flow/read_design.tcl
source flow/sram_clock.tcl

# routing adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# parasitics
# The routed stage's SPEF of each corner. The placement estimate goes first, so
# that nets that the ECO changes are estimated from placement, since estimates
# from the global routes stop at GRT-0703 on a routed database. Fill and wires
# are removed only after the last repair, because a database changed outside
# the resizer makes it stop at EST-0104.
# The port budgets take the mean clock arrival when the SDC is read, so the
# SPEF is read before it as well as after it, as sign-off reads them.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $start/channel_tracker_$corner.spef
}
read_sdc $sdc
foreach corner $corners {
  set spef $start/channel_tracker_$corner.spef
  puts "parasitics $corner: $spef"
  read_spef -corner $corner $spef
}
proc slack_line {} {
  format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set before [slack_line]
puts "before the eco: $before"

# snapshot
# Each instance's master and place, and each net's pins, to find what the
# repair changes.
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

# sram lead
# The lead is tuned again on extracted parasitics, since the long nets of the
# branch came out up to 0.2 ns faster than their estimate. This comes ahead of
# incremental global routing, which stops at GRT-0703 where a buffer of a
# routed net is removed. The nets changed here are marked for it below.
if {"slow" in $corners} {
  puts "sram lead before: [lindex [sram_report slow] 1]"
  tune_sram_leads {}
  puts "sram lead after: [lindex [sram_report slow] 1]"
}

# incremental global route
# It starts after the lead tuning and ahead of every buffer that the steps
# below insert, so that each new net gets a guide. Nets made before it starts
# came out of the 23e487d and ab34e37 runs without guides (65 at ab34e37), and
# a full global and detailed route had to follow.
global_route -start_incremental

# clock slew
# A leaf net of the tree can run around a macro, as one from above u_bank3 to
# flops below it did (230 fF, 0.24 ns at the typical corner against 0.15). The
# flops of such a net that lie over 100 um from its driver get a buf_8 at their
# centre. 0.18 ns at the slow corner stands for the typical limit.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[[[$pin getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend flops $pin
    }
  }
  if {$driver eq "" || ![llength $flops]} {
    continue
  }
  set worst 0.0
  foreach pin $flops {
    set worst [expr {max($worst, [get_property [get_pins [[$pin getInst] getName]/CLK] slew_max])}]
  }
  if {$worst <= 0.18} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin $flops {
    lassign [[$pin getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > 100 * $dbu} {
      lappend far [get_pins [[$pin getInst] getName]/CLK]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    puts [format "clock slew: %s %.3f ns, no flop far from the driver" [$net getName] $worst]
    continue
  }
  set x [expr {double($sum_x) / [llength $far] / $dbu}]
  set y [expr {double($sum_y) / [llength $far] / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $far -location [list $x $y] \
    -buffer_name [$net getName]_far_buffer -net_name [$net getName]_far
  puts [format "clock slew: %s %.3f ns, %d flops moved behind a buffer" [$net getName] $worst [llength $far]]
  incr split
}
puts "clock slew: $split nets split"

# sram pins
# repair_design leaves the macros' pins alone, and the routed nets broke their
# limits: 0.75 ns of slew at B_DIN[27] of u_bank2 against 0.595, and 85 fF at
# an A_DOUT pin against 64. An input over 0.45 ns at the slow corner gets a
# buf_4 of its own beside the pin, and an output whose loads lie over 100 um
# away drives them through a buf_4 beside it. Sign-off read 0.596 ns on a pin
# that this extraction left under 0.5, hence the margin.
source flow/sram_pins.tcl
set sram_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    set name [$macro getName]/[[$pin getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_CLK $name]} {
      continue
    }
    lassign [beside_pin $pin 21] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$pin isInputSignal]} {
      if {[get_property [get_pins $name] slew_max] > 0.45} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [get_pins $name] -location $location \
          -buffer_name [$macro getName]_input_buffer$sram_buffers -net_name [$macro getName]_input$sram_buffers
        incr sram_buffers
      }
    } elseif {[$pin isOutputSignal]} {
      set far 0
      foreach load [$net getITerms] {
        lassign [[$load getInst] getLocation] load_x load_y
        if {$load ne $pin && abs($load_x - $x) + abs($load_y - $y) > 100 * $dbu} {
          set far 1
        }
      }
      if {$far} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
          -buffer_name [$macro getName]_output_buffer$sram_buffers -net_name [$macro getName]_output$sram_buffers
        incr sram_buffers
      }
    }
  }
}
puts "sram pins: $sram_buffers buffers"

# long routes
# The resizer plans its buffers on placement estimates, which take a net
# routed around a macro as straight, so repair_design left such nets alone
# (an a21oi_1 south of u_bank2 drove 332 fF to loads north of it, with 4 ns
# of slew). Every driver whose loads see over 1.0 ns on the extracted
# parasitics gets a buf_8 beside it, ahead of any repair.
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[$pin isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max])}]
    }
  }
  if {$driver ne "" && ![[$driver getInst] isBlock] && $worst > 1.0} {
    lappend slow_nets [list $net $driver]
  }
}
set index 0
foreach item $slow_nets {
  lassign $item net driver
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [lmap value [[$driver getInst] getLocation] {
    expr {double($value) / $dbu}}] -buffer_name slew_buffer$index -net_name slew_net$index
  incr index
}
puts "long routes: [llength $slow_nets] nets over 1.0 ns buffered at their drivers"

# reset synchronizers
# In shift mode rst_n and presetn are timed as inputs of their clocks, and the
# synchronizers' own flops, whose reset pins the ports drive through their
# input buffers only, missed removal by 0.008 ns at the fast corner in the
# second full pass. The flow's hold repair runs in the functional mode, where
# these ports have no hold check, so two buf_1 cells go between each port's
# buffer and its synchronizer's reset pins (the delay cells are not on the
# approved list). Recovery from these ports has over 7 ns to spare in either
# mode.
proc port_of_net {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set reset_delays 0
foreach net [$block getNets] {
  set port [port_of_net $net]
  if {$port ni {rst_n presetn}} {
    continue
  }
  set pins {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "RESET_B"} {
      lappend pins [get_pins [[$pin getInst] getName]/RESET_B]
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach stage {1 2} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins \
      -buffer_name ${port}_removal_delay$stage -net_name ${port}_delayed$stage
  }
  puts "reset synchronizer: [llength $pins] reset pins behind ${port}_removal_delay1 and 2"
  incr reset_delays
}
if {$reset_delays != 2} {
  error "reset synchronizer: $reset_delays ports delayed, two expected"
}

# repair
# No buffer is removed here either, for the same reason, and setup repair
# does not buffer, since it strung 40 buf_1 cells in series on one path and
# such chains can't be taken out here. Long nets are left to repair_design: a
# gate of drive 1 whose net ran around a macro had 1.8 ns of slew, within its
# 2.5 ns limit but 1.4 ns of delay, so slews are repaired to 1.0 ns on the
# extracted parasitics, as at placement.
if {"slow" in $corners} {
  set_max_transition 1.0 [current_design]
  repair_design

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose

  # launch skew
  # A register that launches many misses can hang on a late leaf of the tree.
  # At 4ac9093 load_credit_return[1] and a register beside it took their clock
  # 0.42 ns after the input-stage registers that they feed, and sizing left every
  # one of those paths short. In the second round (a setup margin above 0) a
  # register that starts three misses or more moves to the nearest leaf net of
  # its own tree, within 150 um, whose registers take the clock at least 0.2 ns
  # earlier and which drives fewer than 8 pins (the Liberty fanout limit), if
  # the paths into it keep 0.05 ns after that gain. Hold at its outputs is
  # repaired below.
  if {$setup_margin > 0} {
    sta::find_timing_cmd 1
    set leaves {}
    foreach net [$block getNets] {
      if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
        continue
      }
      set driver [$net getFirstOutput]
      set sink ""
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} {
          set sink [[$pin getInst] getName]/CLK
          break
        }
      }
      if {$driver eq "NULL" || $sink eq "" || [catch {clock_arrival $sink slow 0} arrival]} {
        continue
      }
      lappend leaves [list $net $tree {*}[[$driver getInst] getLocation] $arrival]
    }

    # one register a pass, the one that starts the most misses, since moving
    # it brings out the next launch behind its paths
    set tried {}
    set moved_launches 0
    for {set pass 0} {$pass < 8} {incr pass} {
      set launches [dict create]
      foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 300 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
        if {$iterm ne "NULL" && $iterm ne ""} {
          dict incr launches [[$iterm getInst] getName]
        }
      }
      set name ""
      set count 2
      dict for {launch misses} $launches {
        if {$misses > $count && $launch ni $tried} {
          set name $launch
          set count $misses
        }
      }
      if {$name eq ""} {
        break
      }
      lappend tried $name
      sta::find_timing_cmd 1
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![regexp {^clknet_leaf_\d+_(.+)$} [[$clock_pin getNet] getName] -> own_tree]} {
        continue
      }
      set own_net [$clock_pin getNet]
      set own_arrival [clock_arrival $name/CLK slow 0]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf net tree leaf_x leaf_y arrival
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$tree ne $own_tree || $net eq $own_net || $distance > 150 || $arrival > $own_arrival - 0.2} {
          continue
        }
        set loads 0
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$loads >= 8} {
          continue
        }
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts [format "launch skew: %s starts %d misses at %.3f ns, no earlier leaf within 150 um" $name $count $own_arrival]
        continue
      }
      lassign $best net tree leaf_x leaf_y arrival
      set gain [expr {$own_arrival - $arrival}]
      set incoming [find_timing_paths -path_delay max -corner slow -to [concat [get_pins $name/D] [get_pins $name/SCD]] -group_path_count 1]
      set incoming_slack [expr {[llength $incoming] ? [get_property [lindex $incoming 0] slack] : 1e9}]
      if {$incoming_slack < $gain + 0.05} {
        puts [format "launch skew: %s keeps its clock, its inputs have %.3f ns for a gain of %.3f ns" $name $incoming_slack $gain]
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $net
      puts [format "launch skew: %s starts %d misses, moved from %s (%.3f ns) to %s (%.3f ns), %.0f um away" \
        $name $count [$own_net getName] $own_arrival [$net getName] $arrival $best_distance]
      incr moved_launches
    }
    puts "launch skew: $moved_launches registers moved"
    if {$moved_launches} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
    }
  }

  # useful skew
  # The misses left after sizing are paths of drive-1 logic that sizing can't
  # shorten. A flop whose setup slack is under the margin and above -0.15 ns,
  # and whose own outgoing paths have 0.3 ns to spare, takes its clock through
  # a buf_4 beside it, which moves its capture edge about 0.1 ns later at the
  # slow corner. Flops of one clock net share the buffer. Hold at these flops
  # is repaired below.
  # The endpoints are listed first, since a later path search frees the
  # paths of an earlier one.
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL" && $iterm ne ""} {
      lappend misses [list [$iterm getInst] [get_property $path slack]]
    }
  }
  set skewed [dict create]
  foreach miss $misses {
    lassign $miss inst slack
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || $slack < -0.15} {
      continue
    }
    set outgoing [find_timing_paths -path_delay max -corner slow -from [get_pins [$inst getName]/CLK] -group_path_count 1]
    if {[llength $outgoing] && [get_property [lindex $outgoing 0] slack] < 0.3} {
      continue
    }
    dict lappend skewed [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set skew_buffers 0
  dict for {net insts} $skewed {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [lmap inst $insts {get_pins [$inst getName]/CLK}] \
      -location [list [expr {double($sum_x) / [llength $insts] / $dbu}] [expr {double($sum_y) / [llength $insts] / $dbu}]] \
      -buffer_name ${net}_skew_buffer -net_name ${net}_skew
    puts "useful skew: [llength $insts] flops of $net behind ${net}_skew_buffer: [lmap inst $insts {$inst getName}]"
    incr skew_buffers
  }
  puts "useful skew: $skew_buffers buffers"
  if {$skew_buffers} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
  }
}
if {"fast" in $corners} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
}

# placement of new and resized cells
# The other cells are locked while the new ones are legalized, so that only
# these move.
remove_fillers
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [lindex [dict get $old_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# slacks as the repair leaves them
# The estimates of the changed nets and the earlier extraction of the others,
# to set against the extraction after the reroute (flow/reroute_cost.py).
source flow/endpoint_slacks.tcl
file delete $out/estimate_slacks.txt
if {"slow" in $corners} {
  write_endpoint_slacks $out/estimate_slacks.txt setup slow 300
}
if {"fast" in $corners} {
  write_endpoint_slacks $out/estimate_slacks.txt hold fast 300
}
set after_repair [slack_line]
puts "after the repair, before the reroute: $after_repair"

# wires of the touched nets
# Reconnecting a pin marks the net for incremental global routing, which the
# lead tuning ran ahead of.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach pin [$net getITerms] {
    set inst_name [[$pin getInst] getName]
    if {![dict exists $old_insts $inst_name] || [lrange [dict get $old_insts $inst_name] 1 2] ne [[$pin getInst] getLocation]
        || [lindex [dict get $old_insts $inst_name] 0] ne [[[$pin getInst] getMaster] getName]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pin [lindex [$net getITerms] 0]
    if {$pin ne ""} {
      $pin disconnect
      $pin connect $net
    }
    incr touched
  }
}
puts "eco: wires of $touched nets removed"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# detailed route
set route_args [list -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}

# unrouted nets
# Every net that the edits make gets a guide from the incremental route, and
# none was left without a wire in the runs of d16491a and 0283415. A net that
# is, gets a full global route, and the detailed router keeps the wires that
# are there. Before the incremental route started ahead of the edits, 65 nets
# of ab34e37 took that path.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

set open_nets [unrouted_nets]
puts "unrouted nets after the incremental route: [llength $open_nets]"
if {[llength $open_nets]} {
  global_route
  detailed_route {*}$route_args
  set open_nets [unrouted_nets]
  if {[llength $open_nets]} {
    write_db $out/route_failed.odb
    error "nets left without wires: [lmap net $open_nets {$net getName}]"
  }
}

# ports
# In the run of d16491a the ECO's detailed route cut clk from its port, whose
# Metal4 pin abutted two others, and nothing but sign-off's routing check saw
# it. A port whose net's wire has no point on the port's pin stops the stage.
proc cut_ports {} {
  set cut {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set reached 0
    while {!$reached && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VWIRE]} {
        lassign [$decoder getPoint] x y
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set reached 1
          }
        }
      }
    }
    if {!$reached} {
      lappend cut [$port getName]
    }
  }
  return $cut
}

set cut [cut_ports]
if {[llength $cut]} {
  write_db $out/route_failed.odb
  error "ports cut from their nets: $cut"
}
check_antennas -report_file $out/antennas.rpt

set report [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations: $violations"
write_db $out/route.odb
set summary [open $out/eco_summary.txt w]
puts $summary "before the eco: $before"
puts $summary "after the repair, before the reroute: $after_repair"
puts $summary "eco: [llength $changed] new or resized cells, wires of $touched nets rerouted, $violations router violations"
close $summary
if {$violations > 0} {
  error "eco route ended with $violations violations"
}
