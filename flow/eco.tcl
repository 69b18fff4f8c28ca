set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "$build/signoff"}]
file mkdir $build/eco

# ECO_CORNERS=fast repairs hold as sign-off sees it, with only the fast corner
# loaded. With both corners, the reference register of the port budgets can
# differ from sign-off's, which left input hold about 0.04 ns short.
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set design_file $build/final/final.odb
source flow/read_design.tcl
source flow/repair.tcl

# routing adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# parasitics
# Sign-off's own parasitics are read where a run left them, and the final
# stage's SPEF otherwise. Nets that the ECO adds are estimated.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner $corners {
  set spef [lindex [glob -nocomplain $signoff_out/*/parasitics/$corner_name($corner).spef] 0]
  if {$spef eq ""} {
    set spef $build/final/channel_tracker_$corner.spef
  }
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

# repair
remove_fillers
global_route -start_incremental
if {"slow" in $corners} {
  repair_design
  repair_setup -repair_tns 100 -verbose
}
if {"fast" in $corners} {
  repair_timing -hold -hold_margin 0.03 -verbose
}

# placement of new and resized cells
# The other cells are locked while the new ones are legalized, so that only
# these move.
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

# wires of the touched nets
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
    incr touched
  }
}
puts "eco: wires of $touched nets removed"
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

# detailed route
set route_args [list -output_drc $build/eco/drc.rpt -output_maze $build/eco/maze.log -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $build/eco/antennas.rpt

set report [open $build/eco/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations: $violations"
write_db $build/eco/route.odb
set summary [open $build/eco/eco_summary.txt w]
puts $summary "before the eco: $before"
puts $summary "eco: [llength $changed] new or resized cells, wires of $touched nets rerouted, $violations router violations"
close $summary
if {$violations > 0} {
  error "eco route ended with $violations violations"
}
