source build/approved/library.tcl
source flow/check_sdc.tcl
file mkdir build/place
set start [clock seconds]

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db build/pdn/pdn.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics and routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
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

# global placement
# The timing-driven passes weight nets only. Keeping their virtual repairs
# left 13,000 buffers sized for half-spread cells.
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.6 -pad_left 1 -pad_right 1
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

# shared ties
# The floorplan gives every tie load its own tie cell, about 8,100 in all, most
# of them on the RESET_B pins of flops without reset. Once the loads are placed
# they share ties instead, up to eight loads (the Liberty fanout limit) within
# a 50 um square on each.
proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set tile [expr {50 * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $master_name]
  set groups [dict create]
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
      dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" [list $x $y $pin]
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  set added 0
  dict for {tile_index loads} $groups {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set name shared_${master_name}_$added
      set net [odb::dbNet_create $block $name]
      set tie [odb::dbInst_create $block $master $name]
      [$tie findITerm $pin_name] connect $net
      set sum_x 0
      set sum_y 0
      set group [lrange $loads $first [expr {$first + 7}]]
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
  }
  puts "$master_name: $removed ties replaced by $added"
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO
global_connect
check_constraints

# electrical repair
# Repair follows the stitching, so that it also buffers the long nets from the
# scan ports to the far ends of the chains. scan_en is released from its case
# analysis here, since repair_design leaves a constant net alone and its 7,668
# loads would stay on one driver. It is held low again for timing repair,
# because the enable only switches in shift mode, at 50 ns.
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
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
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
set counts [dict create macros 0 flops 0 gates 0 ties 0 port_buffers 0 repair_buffers 0 inverters 0 logic 0]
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
        if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
          set port 1
        }
      }
      dict incr counts [expr {$port ? "port_buffers" : "repair_buffers"}]
    }
    default { dict incr counts logic }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set buffers [expr {[dict get $counts port_buffers] + [dict get $counts repair_buffers]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open build/place/summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow_1p08V_125C)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.3f ns (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $summary [format "cells %d with buffers, %d without" $total [expr {$total - $buffers}]]
dict for {group count} $counts {
  puts $summary [format "  %-15s %6d" $group $count]
}
puts $summary [format "run time %d s" [expr {[clock seconds] - $start}]]
close $summary

# layout picture
save_image -resolution 2 build/place/place.png

write_db build/place/place.odb
write_verilog build/place/channel_tracker.v
