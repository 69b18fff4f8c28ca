set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source $build/approved/library.tcl
file mkdir $build/cts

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
read_db $build/place/place.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics and routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc add_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# sram clock branch
# Each macro gets a leaf buffer 25 um off its clock pins, and the leaves hang
# on sram_clock, which sram_clock_root drives from the clk port. The tree
# builder treats the leaves like clock gates and balances them against the
# registers, so the branch is taken back to the port after the tree is built.
set port_net [[$block findBTerm clk] getNet]
set sram_net [odb::dbNet_create $block sram_clock]
set port_box [[$block findBTerm clk] getBBox]
set sram_root [add_buffer sram_clock_root sg13g2_buf_8 $port_net $sram_net \
  [$port_box xMin] [expr {[$port_box yMin] - 20 * $dbu}]]
set sram_pins {}
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set unit [regsub {\.u_macro$} [$inst getName] {}]
  set leaf_net [odb::dbNet_create $block $unit.clock]
  set pin_x 0
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    $pin disconnect
    $pin connect $leaf_net
    lappend sram_pins $pin
    set box [$pin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 4}]
    set pin_y [$box yMin]
  }
  set macro_box [$inst getBBox]
  if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {$pin_y + 25 * $dbu}]
  } else {
    set y [expr {$pin_y - 25 * $dbu}]
  }
  lappend leaves [add_buffer $unit.clock_buffer sg13g2_buf_4 $sram_net $leaf_net $pin_x $y]
}
detailed_placement

# clock tree
# The fanout limit of 8 holds on the tree too, so leaves take clusters of 8.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets
set_propagated_clock [all_clocks]

# early sram branch
# The builder adds two buffers behind each leaf and puts sram_clock_root below
# its first levels. The macros go back on their leaves and the root goes back
# on the port. Buffers of the old paths that are left without loads are
# removed, and the dummy loads elsewhere in the tree stay.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

set old_path {}
foreach start [concat $sram_pins [list [$sram_root findITerm A]]] {
  set driver [driver_of [$start getNet]]
  while {$driver ne "NULL" && [regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
    lappend old_path [$driver getName]
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
}

foreach leaf $leaves {
  set leaf_net [[$leaf findITerm X] getNet]
  set unit [regsub {\.clock_buffer$} [$leaf getName] {}]
  foreach name {A_CLK B_CLK} {
    set pin [[$block findInst $unit.u_macro] findITerm $name]
    $pin disconnect
    $pin connect $leaf_net
  }
}
[$sram_root findITerm A] disconnect
[$sram_root findITerm A] connect $port_net

set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [lsort -unique $old_path] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "sram branch: removed $removed buffers of the old paths"
detailed_placement
estimate_parasitics -placement

# sram lead
proc clock_arrival {pin_name corner} {
  sta::find_timing_cmd 1
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc sram_leads {pins corner} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    dict set leads $name [expr {$mean - [clock_arrival $name $corner]}]
  }
  return $leads
}

# Each leaf is delayed by buf_1 cells (about 75 ps each at the slow corner)
# until its macros lead the register mean by 0.80 to 0.90 ns there. The lead
# gives the read more time and covers the macros' input hold.
set target_lead 0.85
set step 0.075
proc delay_leaf {leaf count} {
  set block [ord::get_db_block]
  set unit [regsub {\.clock_buffer$} [$leaf getName] {}]
  set input [$leaf findITerm A]
  set net [$input getNet]
  $input disconnect
  set index 0
  while {[$block findInst $unit.clock_delay$index] ne "NULL"} {
    incr index
  }
  for {} {$count > 0} {incr count -1} {
    set output [odb::dbNet_create $block $unit.clock_delayed$index]
    add_buffer $unit.clock_delay$index sg13g2_buf_1 $net $output {*}[$leaf getLocation]
    set net $output
    incr index
  }
  for {} {$count < 0 && $index > 0} {incr count} {
    incr index -1
    set delay [$block findInst $unit.clock_delay$index]
    set net [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
  $input connect $net
}

for {set pass 0} {$pass < 3} {incr pass} {
  set leads [sram_leads $sram_pins slow]
  set changed 0
  foreach leaf $leaves {
    set unit [regsub {\.clock_buffer$} [$leaf getName] {}]
    set lead [dict get $leads $unit.u_macro/A_CLK]
    if {$lead < 0.81 || $lead > 0.89} {
      delay_leaf $leaf [expr {int(round(($lead - $target_lead) / $step))}]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts [format "registers %s: mean clock arrival %.3f ns" $corner [mean_clock_arrival clk $corner]]
  dict for {name lead} [sram_leads $sram_pins $corner] {
    puts [format "  %-34s lead %.3f ns" $name $lead]
  }
}

# constraints on the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# timing repair
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
repair_timing -setup -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
set area_setup [rsz::design_area]
repair_timing -hold -hold_margin 0.03 -verbose
puts [format "setup repair: %d cells, %.0f um2" [expr {$cells_setup - $cells_before}] [expr {($area_setup - $area_before) * 1e12}]]
puts [format "hold repair: %d cells, %.0f um2" [expr {[llength [$block getInsts]] - $cells_setup}] [expr {([rsz::design_area] - $area_setup) * 1e12}]]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build/cts/cts.odb

# reports
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build/cts/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $build/cts/hold.rpt
report_clock_skew -digits 3 > $build/cts/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/electrical.rpt
set summary [open $build/cts/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "registers %s: mean clock arrival %.3f ns" $corner [mean_clock_arrival clk $corner]]
  dict for {name lead} [sram_leads $sram_pins $corner] {
    puts $summary [format "  %-34s lead %.3f ns" $name $lead]
  }
}
foreach leaf $leaves {
  set unit [regsub {\.clock_buffer$} [$leaf getName] {}]
  foreach corner {slow fast} {
    set path [find_timing_paths -path_delay min -corner $corner -to [get_cells $unit.u_macro] -group_path_count 1]
    puts $summary [format "%-18s hold slack %s %.3f ns at %s" $unit $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
report_worst_slack -max -digits 3 >> $build/cts/summary.txt
report_tns -digits 3 >> $build/cts/summary.txt
report_worst_slack -min -digits 3 >> $build/cts/summary.txt
report_design_area
