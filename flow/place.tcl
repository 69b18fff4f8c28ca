source flow/check_sdc.tcl
file mkdir build/place
set start [clock seconds]
set design_file build/pdn/pdn.odb
source flow/read_design.tcl

# constraints
read_sdc constraints/func.sdc

# routing adjustments
# The routability-driven placement reads them as well.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# port buffers
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# engine region
# Metal5, the one signal layer over a macro, runs east to west, so the bank
# rows are walls for north-south wiring that the placer counts straight across.
# For global placement the engine is held in an exclusive region between the
# four banks' halos, and the other units are kept out of it. The region stands
# 1 um clear of the halos, since the placer counts a macro whose halo touches
# it as lying inside. An
# engine cell is a flop or SRAM of u_engine, or logic that only engine outputs
# feed, or logic that mixes them with other outputs on the way to an engine
# input. Logic fed only by other units stays with them, so the load and unload
# buses cross the gap between u_bank2 and u_bank3 once, as buses. Clock, reset
# and scan pins are left out of the trace. The region is taken off before
# legalization, so that the buffers of later stages are placed freely. Ties
# are left out, since they are shared by location after placement.
set sequential {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
    lappend sequential $inst
  }
}
set control_pins {CLK RESET_B SCE SCD A_CLK B_CLK}

set driven [dict create]
set queue {}
foreach inst $sequential {
  set flag [expr {[string match u_engine.* [$inst getName]] ? 1 : 2}]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      dict set driven [[$pin getNet] getId] $flag
      lappend queue [$pin getNet]
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getNet] ne "NULL"} {
    dict set driven [[$port getNet] getId] 2
    lappend queue [$port getNet]
  }
}
while {[llength $queue]} {
  set next {}
  foreach net $queue {
    set flag [dict get $driven [$net getId]]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      foreach output [$inst getITerms] {
        set out_net [$output getNet]
        if {![$output isOutputSignal] || $out_net eq "NULL"} {
          continue
        }
        set old [expr {[dict exists $driven [$out_net getId]] ? [dict get $driven [$out_net getId]] : 0}]
        if {($old | $flag) != $old} {
          dict set driven [$out_net getId] [expr {$old | $flag}]
          lappend next $out_net
        }
      }
    }
  }
  set queue $next
}

set read [dict create]
set queue {}
foreach inst $sequential {
  set flag [expr {[string match u_engine.* [$inst getName]] ? 1 : 2}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $net ne "NULL" && [[$pin getMTerm] getName] ni $control_pins
        && [$net getSigType] eq "SIGNAL"} {
      set old [expr {[dict exists $read [$net getId]] ? [dict get $read [$net getId]] : 0}]
      dict set read [$net getId] [expr {$old | $flag}]
      lappend queue $net
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    set net [$port getNet]
    set old [expr {[dict exists $read [$net getId]] ? [dict get $read [$net getId]] : 0}]
    dict set read [$net getId] [expr {$old | 2}]
    lappend queue $net
  }
}
while {[llength $queue]} {
  set next {}
  foreach net $queue {
    set flag [dict get $read [$net getId]]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      foreach input [$inst getITerms] {
        set in_net [$input getNet]
        if {![$input isInputSignal] || $in_net eq "NULL" || [$in_net getSigType] ne "SIGNAL"} {
          continue
        }
        set old [expr {[dict exists $read [$in_net getId]] ? [dict get $read [$in_net getId]] : 0}]
        if {($old | $flag) != $old} {
          dict set read [$in_net getId] [expr {$old | $flag}]
          lappend next $in_net
        }
      }
    }
  }
  set queue $next
}

foreach index {0 1 2 3} {
  set bank$index [[$block findInst u_engine.u_bank$index.u_macro] getBBox]
}
set region_box [list [expr {[$bank1 xMax] + 21 * $dbu}] [expr {[$bank0 yMax] + 21 * $dbu}] \
  [expr {[$bank3 xMin] - 21 * $dbu}] [expr {[$bank2 yMin] - 21 * $dbu}]]
set engine_region [odb::dbRegion_create $block engine_region]
$engine_region setRegionType EXCLUSIVE
odb::dbBox_create $engine_region {*}$region_box
set engine_group [odb::dbGroup_create $engine_region engine_region]
set engine_area 0.0
set engine_list [open build/place/engine_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    set engine [string match u_engine.* [$inst getName]]
  } else {
    set source 0
    set load 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set id [[$pin getNet] getId]
        if {[dict exists $driven $id]} {
          set source [expr {$source | [dict get $driven $id]}]
        }
        if {[dict exists $read $id]} {
          set load [expr {$load | [dict get $read $id]}]
        }
      }
    }
    set engine [expr {$source == 1 || ($source == 3 && ($load & 1)) || ($source == 0 && $load == 1)}]
  }
  if {$engine} {
    $engine_group addInst $inst
    puts $engine_list [$inst getName]
    set engine_area [expr {$engine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $engine_list
puts [format "engine region: %d cells, %.0f um2, in (%s) um" [llength [$engine_group getInsts]] $engine_area \
  [join [lmap value $region_box {format %.2f [expr {double($value) / $dbu}]}] ", "]]

# global placement
# The timing-driven passes weight nets only. Keeping their virtual repairs
# left 13,000 buffers sized for half-spread cells.
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.6 -pad_left 1 -pad_right 1
odb::dbGroup_destroy $engine_group
odb::dbRegion_destroy $engine_region
estimate_parasitics -placement

# scan chains
# execute_dft_plan mixes clock domains in one chain, and the approved list has
# no lock-up latch, so the chains are stitched here by location. Seven chains
# take the clk flops and one the pclk flops. Each domain's flops are ordered
# along east-west strips, alternating in direction, and cut into chains of
# equal length. No chain ends on a synchronizer's first stage, since that
# stage must feed only its second stage.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set pin [driver_of $net]
    if {$pin eq ""} {
      return ""
    }
    set master [[$pin getInst] getMaster]
    switch -glob [$master getName] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[[$pin getInst] findITerm A] getNet] }
      sg13g2_slgcp_1 { set net [[[$pin getInst] findITerm CLK] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc source_flop {net} {
  while {$net ne "NULL"} {
    set pin [driver_of $net]
    if {$pin eq ""} {
      return ""
    }
    set inst [$pin getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_sdfrbpq_1 { return $inst }
      default { return "" }
    }
  }
  return ""
}

proc add_buffer {name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set flops [dict create clk {} pclk {}]
set domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  dict set domain [$inst getName] $clock
}

set first_stages {}
foreach inst [concat [dict get $flops clk] [dict get $flops pclk]] {
  set data [[$inst findITerm D] getNet]
  set launch [source_flop $data]
  if {$launch ne "" && [dict get $domain [$launch getName]] ne [dict get $domain [$inst getName]]} {
    lappend first_stages [$inst getName]
    continue
  }
  set data_driver [driver_of $data]
  if {$data_driver ne "" && [[[$data_driver getInst] getMaster] getName] eq "sg13g2_tiehi" &&
      [source_port [[$inst findITerm RESET_B] getNet]] in {rst_n presetn}} {
    lappend first_stages [$inst getName]
  }
}
puts "synchronizer first stages: [llength $first_stages]"

set strip [expr {30 * $dbu}]
set chains {}
foreach {clock count} {clk 7 pclk 1} {
  set ordered {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $strip}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend ordered [list $row $x $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [[lindex $chain $last] getName] in $first_stages} {
      incr last -1
    }
    if {$last != [llength $chain] - 1} {
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    lappend chains $chain
  }
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set chain_in [odb::dbNet_create $block scan_chain${index}_in]
  set box [$scan_in getBBox]
  set core [$block getCoreArea]
  add_buffer scan_in${index}_buffer [$scan_in getNet] $chain_in [$box xMin] [expr {[$core yMax] - 4 * $dbu}]

  set previous $chain_in
  foreach inst $chain {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL drives scan_out low. That driver is cut off and removed with
  # the rest of the dead logic below.
  set out_net [$scan_out getNet]
  set old_driver [driver_of $out_net]
  if {$old_driver ne ""} {
    $old_driver disconnect
  }
  set box [$scan_out getBBox]
  add_buffer scan_out${index}_buffer $previous $out_net [$box xMin] [expr {[$core yMax] - 4 * $dbu}]
  puts "chain $index: [llength $chain] flops on [dict get $domain [[lindex $chain 0] getName]], ends at [[lindex $chain end] getName]"
  incr index
}
eliminate_dead_logic

# groups of eight by location
# Points {x y pin} are halved across the longer side of their box, at a multiple
# of eight, until each part has eight at most, so every group but one is full.
proc split_groups {points} {
  if {[llength $points] <= 8} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {8 * (int(ceil([llength $points] / 8.0)) / 2)}]
  return [concat [split_groups [lrange $points 0 [expr {$half - 1}]]] [split_groups [lrange $points $half end]]]
}

# shared ties
# The floorplan gives every tie load its own tie cell, about 7,600 in all, most
# of them on the RESET_B pins of flops without reset. Once the loads are placed
# they share ties instead, eight loads (the Liberty fanout limit) to a tie.
# Groups within 50 um squares took 1,388 ties. An SRAM's pins are grouped only
# with pins of the same SRAM: mixed with cells, A_BIST_REN of u_bank2 had a
# 0.54 ns slew against its 0.38 ns limit.
proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads [dict create]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      set owner [expr {[[[$pin getInst] getMaster] isBlock] ? [[$pin getInst] getName] : ""}]
      dict lappend loads $owner [list $x $y $pin]
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  set groups {}
  dict for {owner points} $loads {
    lappend groups {*}[split_groups $points]
  }
  set added 0
  foreach group $groups {
    set net [odb::dbNet_create $block shared_${master_name}_net$added]
    set tie [odb::dbInst_create $block $master shared_${master_name}_$added]
    [$tie findITerm $pin_name] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y pin
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr added
  }
  puts "$master_name: $removed ties replaced by $added"
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO
global_connect
check_constraints

# reset trees
# repair_design drove the core reset through eight levels of buf_1 with 1.4 ns
# slews, which missed recovery by 0.24 ns. Every net with more than eight
# RESET_B loads, other than a tie net, gets a balanced tree instead. Its loads
# are grouped by location as above, each group behind a buffer at its centre,
# and the buffers are grouped the same way up to the driver.
proc load_points {net} {
  set points {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set box [[$pin getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
  return $points
}

set reset_buffers 0
foreach net [$block getNets] {
  set resets 0
  set tied 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "RESET_B"} {
      incr resets
    } elseif {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$resets <= 8 || $tied} {
    continue
  }
  set levels 0
  set first $reset_buffers
  while {[llength [set points [load_points $net]]] > 8} {
    set master [[ord::get_db] findMaster [expr {$levels == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    foreach group [split_groups $points] {
      set output [odb::dbNet_create $block reset_net$reset_buffers]
      set buffer [odb::dbInst_create $block $master reset_tree$reset_buffers]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y pin
        $pin disconnect
        $pin connect $output
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr reset_buffers
    }
    incr levels
  }
  puts "reset tree on [$net getName]: $resets RESET_B pins, $levels levels, [expr {$reset_buffers - $first}] buffers"
}

# spare cells
# A spare set for metal-only changes sits at each point of a 12 by 9 grid over
# the core that falls on rows, the engine region included. Each set holds the
# gates below and one scan flop on the root clock, with every input tied low
# but the flop's reset, which is tied high. The gates are dont_touch, so that
# no repair sizes or removes them. The flops stay free, since a dont_touch
# sink stops the tree builder.
set spare_masters {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 40 * $dbu}] [expr {[$box yMin] - 20 * $dbu}] \
      [expr {[$box xMax] + 40 * $dbu}] [expr {[$box yMax] + 20 * $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set spare_sets 0
set spare_area 0.0
for {set column 0} {$column < 12} {incr column} {
  for {set row 0} {$row < 9} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / 12.0)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / 9.0)}]
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 30 * $dbu && $x <= $x1 && $y >= $y0 - 10 * $dbu && $y <= $y1} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set ties {}
    set tie_loads 8
    set offset 0
    foreach master_name [concat $spare_masters sg13g2_tiehi] {
      if {$master_name eq "sg13g2_tiehi"} {
        set inst [odb::dbInst_create $block $high_master spare${spare_sets}_tiehi]
        set net [odb::dbNet_create $block spare${spare_sets}_high]
        [$inst findITerm L_HI] connect $net
        [[$block findInst spare${spare_sets}_sg13g2_sdfrbpq_1] findITerm RESET_B] connect $net
      } else {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare${spare_sets}_$master_name]
        foreach pin [$inst getITerms] {
          if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "RESET_B"} {
            continue
          }
          if {[[$pin getMTerm] getName] eq "CLK"} {
            $pin connect $clock_net
            continue
          }
          if {$tie_loads == 8} {
            set tie [odb::dbInst_create $block $low_master spare${spare_sets}_tielo[llength $ties]]
            set tie_net [odb::dbNet_create $block spare${spare_sets}_low[llength $ties]]
            [$tie findITerm L_LO] connect $tie_net
            lappend ties $tie
            set tie_loads 0
          }
          $pin connect $tie_net
          incr tie_loads
        }
      }
      lappend placed_spares $inst
    }
    foreach inst [concat [lrange $placed_spares end-[llength $spare_masters] end] $ties] {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr spare_sets
  }
}
puts [format "spare cells: %d sets, %.0f um2" $spare_sets $spare_area]

# A dont_touch cell takes no new connection, so the supplies come first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# electrical repair
# Repair follows the stitching, so that it also buffers the long nets from the
# scan ports to the far ends of the chains. scan_en is released from its case
# analysis here, since repair_design leaves a constant net alone and its 7,668
# loads would stay on one driver. It is held low again for timing repair,
# because the enable only switches in shift mode, at 50 ns.
# Liberty allows slews up to 2.5 ns, which let an a21oi_1 drive 700 um of wire
# to a flop (1.4 ns, and 0.67 ns of setup at its 1.8 ns slew), and
# repair_timing never buffers a net with one load. Repair here is to 1.0 ns.
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_db build/place/global.odb

# detailed placement
detailed_placement
check_placement
estimate_parasitics -placement

# timing repair
# One rebuffer call can string up to 45 buf_1 cells in series at one spot, at
# 0.1 ns each, on a branch that repair_timing then finds critical and cannot
# mend. After the first pass every rebuffer cell whose only load is another
# buffer within 30 um is removed, by name, since remove_buffers without names
# strips every buffer. The second pass sizes, swaps pins and clones only.
repair_timing -setup
detailed_placement
estimate_parasitics -placement
set chain_limit [expr {30 * $dbu}]
set chain_links {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] ||
      ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [[lindex $loads 0] getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $chain_limit} {
    lappend chain_links [$inst getName]
  }
}
puts "rebuffer chains: [llength $chain_links] links removed"
if {[llength $chain_links]} {
  remove_buffers {*}$chain_links
}
estimate_parasitics -placement
repair_timing -setup -skip_buffering

# electrical clean-up
# Detailed placement and timing repair leave a few slews over their limits,
# such as 1.29 ns at an SRAM address pin against its own 0.6 ns.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# supply connections
# Every cell's supply pins must be on VDD and VSS, and every cell must touch
# the grid, which check_power_grid reports as an unconnected instance.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} &&
        ([$pin getNet] eq "NULL" || [[$pin getNet] getName] ni {VDD VSS})} {
      lappend open_supplies [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "[llength $open_supplies] supply pins off the grid, such as [lrange $open_supplies 0 4]"
}
check_power_grid -net VDD -error_file build/place/VDD.rpt
check_power_grid -net VSS -error_file build/place/VSS.rpt
estimate_parasitics -placement

# reports
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > build/place/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > build/place/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/place/electrical.rpt
report_design_area
report_design_area > build/place/area.rpt
report_cell_usage -file build/place/cells.rpt

# summary
set counts [dict create macros 0 flops 0 gates 0 ties 0 port_buffers 0 reset_buffers 0 repair_buffers 0 inverters 0 logic 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    sg13g2_sdfrbpq_1 { dict incr counts flops }
    sg13g2_slgcp_1 { dict incr counts gates }
    sg13g2_tie* { dict incr counts ties }
    sg13g2_inv_* { dict incr counts inverters }
    sg13g2_buf_* {
      set port 0
      foreach pin [$inst getITerms] {
        if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
          set port 1
        }
      }
      if {$port} {
        dict incr counts port_buffers
      } elseif {[string match reset_tree* [$inst getName]]} {
        dict incr counts reset_buffers
      } else {
        dict incr counts repair_buffers
      }
    }
    default { dict incr counts logic }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set buffers [expr {[dict get $counts port_buffers] + [dict get $counts reset_buffers] + [dict get $counts repair_buffers]}]
set recovery_path [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 1]
set recovery [format "%.3f ns at %s" [get_property $recovery_path slack] [get_full_name [get_property $recovery_path endpoint]]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open build/place/summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow_1p08V_125C)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "recovery WNS $recovery"
puts $summary [format "hold WNS %.3f ns (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $summary [format "cells %d with buffers, %d without" $total [expr {$total - $buffers}]]
dict for {group count} $counts {
  puts $summary [format "  %-15s %6d" $group $count]
}
puts $summary "rebuffer chain links removed [llength $chain_links]"
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary

# layout picture
save_image -resolution 2 build/place/place.png

write_db build/place/place.odb
write_verilog build/place/channel_tracker.v
