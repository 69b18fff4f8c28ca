set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
file mkdir $build/cts

set design_file $build/place/place.odb
source flow/read_design.tcl
source flow/repair.tcl
source flow/sram_clock.tcl
read_sdc constraints/func.sdc

# clock wires
# The platform estimates clock wires at 2.5 ohm/um, while the router takes the
# long clock nets to Metal4 and Metal5 at about 0.65. The SRAM branch came out
# up to 0.2 ns faster than estimated, so clock wires are estimated as Metal4.
set_wire_rc -clock -layer Metal4

# electrical repair
# Placement can leave long nets on small drivers, such as a buf_1 that drove
# 150 fF to an SRAM address pin. They are repaired here, ahead of the edits
# below: repair_design crashed in dbNetwork after them in the same session.
estimate_parasitics -placement
repair_design

# sram clock branch
# Each macro gets a leaf buffer 25 um off its clock pins, and the leaves hang
# on sram_clock, which sram_clock_root drives from the clk port. The tree
# builder treats the leaves like clock gates and balances them against the
# registers, so the branch is taken back to the port after the tree is built.
source flow/sram_pins.tcl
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
  set x 0
  set y 0
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    $pin disconnect
    $pin connect $leaf_net
    lappend sram_pins $pin
    lassign [beside_pin $pin 25] pin_x pin_y
    set x [expr {$x + $pin_x / 2}]
    set y [expr {$y + $pin_y / 2}]
  }
  lappend leaves [add_buffer $unit.clock_buffer sg13g2_buf_4 $sram_net $leaf_net $x $y]
}
detailed_placement

# clock tree
# The fanout limit of 8 holds on the tree too, so leaves take clusters of 8.
# The builder's obstruction-aware mode put every branch point of the engine's
# tree on the edge of u_bank2, 300 to 600 um from its flops, which spread them
# over 0.54 ns at the tree stage. Without it the spread was 0.20 ns and the
# insertion delay 0.5 ns less, since the engine region holds no macro.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -no_obstruction_aware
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

# The builder's own buffers between sram_clock_root and the leaves balanced
# the leaves against the registers and hung an east leaf on the west branch,
# so that the leads spread from 0.70 to 0.84 ns with no way to raise the low
# ones. They are replaced by one buf_8 for the leaves of each half of the die,
# at their centre, so that every leaf starts early and the lead is then set by
# delay cells alone.
set branch {}
foreach leaf $leaves {
  set driver [driver_of [[$leaf findITerm A] getNet]]
  while {$driver ne "NULL" && $driver ne $sram_root} {
    lappend branch $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  [$leaf findITerm A] disconnect
}
set dummies 0
foreach inst [lsort -unique $branch] {
  set output [[$inst findITerm X] getNet]
  foreach pin [$output getITerms] {
    set load [$pin getInst]
    if {[string match clkload* [$load getName]]} {
      odb::dbInst_destroy $load
      incr dummies
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Leaves within 300 um of each other, such as the two banks of a column,
# share a buf_8 at their centre behind their side's buffer, so that the side's
# buffer drives one long net to them rather than one to each.
proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc leaf_clusters {leaves reach} {
  set clusters {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set joined [list $leaf]
    set kept {}
    foreach cluster $clusters {
      set near 0
      foreach other $cluster {
        lassign [$other getLocation] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $reach} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$cluster
      } else {
        lappend kept $cluster
      }
    }
    set clusters [lappend kept $joined]
  }
  return $clusters
}

set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set side_buffers 0
foreach side {west east} {
  set group {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    if {($x < $middle) == ($side eq "west")} {
      lappend group $leaf
    }
  }
  if {![llength $group]} {
    continue
  }
  set clusters [leaf_clusters $group [expr {300 * $dbu}]]
  set side_net [odb::dbNet_create $block sram_clock_$side]
  $side_net setSigType CLOCK
  set places [lmap cluster $clusters {centre $cluster}]
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  add_buffer sram_clock_${side}_buffer sg13g2_buf_8 [[$sram_root findITerm X] getNet] $side_net \
    [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
  incr side_buffers
  set index 0
  foreach cluster $clusters place $places {
    if {[llength $cluster] == 1} {
      [[lindex $cluster 0] findITerm A] connect $side_net
      continue
    }
    set cluster_net [odb::dbNet_create $block sram_clock_$side$index]
    $cluster_net setSigType CLOCK
    add_buffer sram_clock_$side${index}_buffer sg13g2_buf_8 $side_net $cluster_net {*}$place
    foreach leaf $cluster {
      [$leaf findITerm A] connect $cluster_net
    }
    incr side_buffers
    incr index
  }
}
puts "sram branch: [llength [lsort -unique $branch]] buffers and $dummies dummy loads of the builder replaced by $side_buffers buffers"

# repeaters on the branch
# The net from sram_clock_root to a side buffer runs about 1,300 um. After
# global route it took 1.0 ns against 0.5 ns in the placement estimate, so
# the banks' lead came out 0.1 to 0.25 ns below the one tuned here. Each load
# of the branch over 600 um from its driver is reached through buf_8
# repeaters on the line between them, so that the routed lead follows the
# estimate.
proc repeat_clock_load {pin spacing} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [[driver_of $net] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  set count [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)) - 1}]
  if {$count < 1} {
    return 0
  }
  set name [[$pin getInst] getName]
  $pin disconnect
  for {set step 1} {$step <= $count} {incr step} {
    set output [odb::dbNet_create $block ${name}_repeated$step]
    $output setSigType CLOCK
    add_buffer ${name}_repeater$step sg13g2_buf_8 $net $output \
      [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
    set net $output
  }
  $pin connect $net
  return $count
}

set repeaters 0
set branch_nets [list [[$sram_root findITerm X] getNet]]
for {set level 0} {$level < [llength $branch_nets]} {incr level} {
  foreach pin [[lindex $branch_nets $level] getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [$inst isBlock] || $inst in $leaves} {
      continue
    }
    lappend branch_nets [[$inst findITerm X] getNet]
  }
}
foreach net $branch_nets {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr repeaters [repeat_clock_load $pin [expr {600 * $dbu}]]
    }
  }
}
puts "sram branch: $repeaters repeaters"

# clock fanout
# On a small gated tree the builder leaves out the buffers of the short
# branches, so that its root drove 32 leaf buffers on the pclk side. Any clock
# net with more than 8 loads is split by location into groups of 8 at most,
# each behind a buffer of its own.
proc clock_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set loads {}
  foreach pin [clock_loads $net] {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $x $y $pin]
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set per_column [expr {8 * int(ceil($per_column / 8.0))}]
  set loads [lsort -integer -index 0 $loads]
  set added 0
  for {set first 0} {$first < [llength $loads]} {incr first $per_column} {
    set column [lsort -integer -index 1 [lrange $loads $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start 8} {
      set group [lrange $column $start [expr {$start + 7}]]
      set index 0
      while {[$block findInst [$net getName]_split_buffer$index] ne "NULL"} {
        incr index
      }
      set output [odb::dbNet_create $block [$net getName]_split$index]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y pin
        $pin disconnect
        $pin connect $output
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      add_buffer [$net getName]_split_buffer$index sg13g2_buf_4 $net $output \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr added
    }
  }
  return $added
}

set split 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > 8} {
      incr split [split_clock_net $net]
      set found 1
    }
  }
}
puts "clock fanout: $split buffers added"
detailed_placement
estimate_parasitics -placement

# sram lead
tune_sram_leads {
  detailed_placement
  estimate_parasitics -placement
}

foreach line [sram_report slow] {
  puts $line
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
repair_setup -repair_tns 100 -verbose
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
  puts $summary [join [sram_report $corner] \n]
}
close $summary
report_worst_slack -max -digits 3 >> $build/cts/summary.txt
report_tns -digits 3 >> $build/cts/summary.txt
report_worst_slack -min -digits 3 >> $build/cts/summary.txt
report_design_area
