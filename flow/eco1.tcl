set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set start [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build/final"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco1/eco"}]
file mkdir $out
set design_file $start/final.odb
source flow/read_design.tcl

# parasitics
# Release 1.0.1's extraction, read before and after the SDC as sign-off does.
# Nets that the change makes or rewires are estimated from placement.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $start/channel_tracker_$corner.spef
}
read_sdc constraints/func.sdc
foreach corner $corners {
  read_spef -corner $corner $start/channel_tracker_$corner.spef
}
set_cmd_units -time ns -capacitance fF -distance um
set report [open $out/eco1.txt w]
fconfigure $report -buffering line

# cells as they stand
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# nets of the compare
# flow/eco1_nets.py found them in the netlist of this database by simulation:
# one line per threshold bit and one for the training flag, each with its net,
# its polarity and the compare pins that read it.
set found [open $out/nets.txt]
set threshold_pins {}
foreach line [split [string trim [read $found]] \n] {
  set pins [lassign $line kind bit name inverted]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $kind $bit not in the database"
  }
  set pin_objects {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [[$inst findITerm [file tail $pin]] getNet] ne $net} {
      error "$pin is not on $name"
    }
    lappend pin_objects [$inst findITerm [file tail $pin]]
  }
  if {$kind eq "training"} {
    set training $net
    set training_pins $pin_objects
  } else {
    dict set threshold_nets $bit $net
    dict set threshold_inverted $bit $inverted
    dict set threshold_pins $bit $pin_objects
  }
}
close $found
if {[dict values $threshold_inverted] ne {0 1 1 0}} {
  error "threshold polarities [dict values $threshold_inverted], the change is drawn for 0 1 1 0"
}
set t0 [dict get $threshold_nets 0]
set t1_n [dict get $threshold_nets 1]
set t2_n [dict get $threshold_nets 2]
set t3 [dict get $threshold_nets 3]
puts $report "threshold: [lmap bit {0 1 2 3} {[dict get $threshold_nets $bit] getName}] (bits 1 and 2 inverted), training: [$training getName]"

proc pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# slack before the change
set watched {}
foreach pin [concat {*}[dict values $threshold_pins] $training_pins] {
  lappend watched [pin_name $pin]
}
lappend watched {u_gate.accepted_1$_DFF_P_/D}
proc pin_slacks {label pins} {
  global report
  foreach name $pins {
    set pin [get_pins $name]
    puts $report [format "%-9s %-34s setup %7.3f ns  hold %7.3f ns" $label $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
pin_slacks before $watched

# spare sets
# A set is taken whole for each group of gates below, the free set nearest to
# the compare's threshold pins first. A cell is free while its inputs sit on
# the set's ties and its output is open.
proc free_spare {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && ![string match spare*_low* [[$pin getNet] getName]] && [[$pin getMTerm] getName] ni {CLK RESET_B}} {
      return 0
    }
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set join_x 0
set join_y 0
set join_pins [concat {*}[dict values $threshold_pins]]
foreach pin $join_pins {
  lassign [$pin getAvgXY] ok x y
  set join_x [expr {$join_x + $x / [llength $join_pins]}]
  set join_y [expr {$join_y + $y / [llength $join_pins]}]
}
set sets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare\d+)_sg13g2_(inv_2|nand2_1|nor2_1|mux2_1|a21oi_1|o21ai_1)$} [$inst getName] all set type] && [free_spare $inst]} {
    dict set sets $set $type $inst
  }
}
set ranked {}
dict for {set cells} $sets {
  lassign [[lindex [dict values $cells] 0] getLocation] x y
  lappend ranked [list [expr {(abs($x - $join_x) + abs($y - $join_y)) / double($dbu)}] $set]
}
set ranked [lsort -real -index 0 $ranked]

proc take_set {types} {
  global sets ranked report dbu
  foreach entry $ranked {
    lassign $entry distance set
    if {![dict exists $sets $set]} {
      continue
    }
    set cells [dict get $sets $set]
    if {[llength [lmap type $types {expr {[dict exists $cells $type] ? 1 : [continue]}}]] == [llength $types]} {
      dict unset sets $set
      lassign [[dict get $cells [lindex $types 0]] getLocation] x y
      puts $report [format "set %s at (%.1f, %.1f) um, %.1f um from the threshold pins: %s" $set \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance $types]
      return $cells
    }
  }
  error "no free spare set with $types"
}

# wire lengths
proc wire_length {net} {
  set length 0
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach net [concat [dict values $threshold_nets] $training] {
  puts $report [format "wire before %-24s %8.1f um, %d pins" [$net getName] [wire_length $net] [llength [$net getITerms]]]
}

# strict bound
# The compare of 1.0.1 gives weakest >= its threshold input, so it is fed
# threshold + 1 instead, and a threshold of 15, where that wraps to 0, rejects
# the bin through the training input of the last stage. Only threshold and
# training paths change, which have over 2 ns of setup slack, while the
# weakest-LLR paths into the compare keep their 0.23 ns as they are.
#   bound[0]   = !t0                    carry1 = t1 & t0
#   !bound[1]  = !t1 ^ t0               carry2 = carry1 & t2
#   !bound[2]  = !t2 ^ carry1           full   = carry2 & t3
#   bound[3]   = t3 ^ carry2            training' = training | full
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc wire_pin {pin net} {
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$pin getNet] ne "NULL"} {
    touch [$pin getNet]
    $pin disconnect
  }
  $pin connect $net
  $inst setDoNotTouch $kept
  touch $net
}

proc gate {cells type inputs name} {
  global block
  set inst [dict get $cells $type]
  dict for {pin net} $inputs {
    wire_pin [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $block u_gate.eco1_$name]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      wire_pin $pin $output
    }
  }
  return $output
}

global_route -start_incremental
set carry_set [take_set {inv_2 nor2_1 nand2_1 o21ai_1 mux2_1}]
set bound0 [gate $carry_set inv_2 [list A $t0] bound0]
set carry1 [gate $carry_set nor2_1 [list A $t1_n B $bound0] carry1]
set xnor1 [gate $carry_set nand2_1 [list A $t1_n B $bound0] xnor1_nand]
set bound1_n [gate $carry_set o21ai_1 [list A1 $t1_n A2 $bound0 B1 $xnor1] bound1_n]
set carry2 [gate $carry_set mux2_1 [list S $t2_n A0 $carry1] carry2]

set bound3_set [take_set {nor2_1 a21oi_1 nand2_1 mux2_1}]
set xor3 [gate $bound3_set nor2_1 [list A $t3 B $carry2] xor3_nor]
set bound3 [gate $bound3_set a21oi_1 [list A1 $t3 A2 $carry2 B1 $xor3] bound3]
set full_n [gate $bound3_set nand2_1 [list A $carry2 B $t3] full_n]
set high [[[$block findInst [lindex [split [[dict get $bound3_set mux2_1] getName] _] 0]_tiehi] findITerm L_HI] getNet]
set training_new [gate $bound3_set mux2_1 [list S $full_n A0 $high A1 $training] training]

set bound2_set [take_set {nor2_1 a21oi_1}]
set xor2 [gate $bound2_set nor2_1 [list A $t2_n B $carry1] xor2_nor]
set bound2_n [gate $bound2_set a21oi_1 [list A1 $t2_n A2 $carry1 B1 $xor2] bound2_n]

foreach {bit net} [list 0 $bound0 1 $bound1_n 2 $bound2_n 3 $bound3] {
  foreach pin [dict get $threshold_pins $bit] {
    wire_pin $pin $net
  }
}
foreach pin $training_pins {
  wire_pin $pin $training_new
}
foreach net [dict values $touched] {
  puts $report [format "net %-28s %s" [$net getName] [lsort [lmap pin [$net getITerms] {pin_name $pin}]]]
}

# no cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $name
  }
  dict unset cells_before $name
}
if {[llength $changed] || [dict size $cells_before]} {
  error "cells changed: $changed, removed: [dict keys $cells_before]"
}

# estimated slack after the change
estimate_parasitics -placement
pin_slacks estimate $watched

# wires of the touched nets
# Reconnecting a pin marks its net for the incremental global route, which a
# dont_touch cell refuses, so its flag is dropped around it.
set touched_nets [dict values $touched]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pin [lindex [$net getITerms] 0]
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $kept
}
puts $report "nets rerouted: [lmap net $touched_nets {$net getName}]"
set paths [open $out/paths.txt w]
foreach net $touched_nets {
  puts $paths "rerouted [$net getName]"
}
set accepted_d [[[$block findInst {u_gate.accepted_1$_DFF_P_}] findITerm D] getNet]
puts $paths "endpoint [$accepted_d getName]"
close $paths
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# detailed route
# The router holds a net with a non-default rule to that rule, while the
# routes of 1.0.1 keep the LEF's spacing, which the kit's deck checks. Its
# checker then finds about 200 spacing errors on the clock nets of 1.0.1 and
# reroutes some 50 nets that the change does not touch. The rules are taken
# off for this route, and since the router writes those nets back as taper
# segments, their wires are saved before it and put back after it, once their
# shapes are seen to be the same.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend shapes [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend shapes [[$decoder getVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [[$decoder getTechVia] getName]
    }
  }
  return [lsort $shapes]
}

set rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {[dict exists $touched [$net getName]]} {
      error "the change touches [$net getName], which has a non-default rule"
    }
    set saved [odb::dbWire_create $block]
    $saved append [$net getWire]
    dict set rules [$net getName] [list [$net getNonDefaultRule] $saved]
    $net setNonDefaultRule NULL
  }
}
puts $report "non-default rules taken off for the route: [dict size $rules] nets"
set route_args [list -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1]
detailed_route {*}$route_args
dict for {name entry} $rules {
  lassign $entry rule saved
  set net [$block findNet $name]
  if {[wire_shapes [$net getWire]] ne [wire_shapes $saved]} {
    write_db $out/route_failed.odb
    error "the route changed $name, which has a non-default rule"
  }
  $net setNonDefaultRule $rule
  $saved attach $net
}

set open_nets {}
foreach net $touched_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  write_db $out/route_failed.odb
  error "nets left without wires: $open_nets"
}

# antennas
# A diode would be a new cell, so a violation stops the stage.
if {[check_antennas -report_file $out/antennas.rpt]} {
  write_db $out/route_failed.odb
  error "antenna violations after the reroute"
}

set drc [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts $report "router violations: $violations"

foreach net $touched_nets {
  puts $report [format "wire %-28s %8.1f um, %d pins" [$net getName] [wire_length $net] [llength [$net getITerms]]]
}
close $report
write_db $out/route.odb
if {$violations > 0} {
  error "eco1 route ended with $violations violations"
}
