set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
file mkdir $build/route

# DETAILED_ROUTE_FROM names a global-route database to start the detailed
# route from, for comparing builds step by step; the stage itself starts from
# the clock tree.
if {[info exists ::env(DETAILED_ROUTE_FROM)]} {
  set design_file $::env(DETAILED_ROUTE_FROM)
} else {
  set design_file $build/cts/cts.odb
}
source flow/read_design.tcl

if {![info exists ::env(DETAILED_ROUTE_FROM)]} {
  # routing adjustments
  set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # sram antennas
  # The kit's antenna deck counts a driver that only a higher metal joins, so
  # nets across an SRAM edge can break the rule in the GDS while check_antennas
  # passes. Each SRAM input and each gate that an SRAM drives gets a diode
  # beside it before routing.
  source flow/sram_pins.tcl
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  proc add_diode {pin x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master sram_antenna$diodes]
    [$inst findITerm A] connect [$pin getNet]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
  }

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isInputSignal]} {
        add_diode $pin {*}[beside_pin $pin 21]
      } elseif {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
            add_diode $load {*}[[$load getInst] getLocation]
          }
        }
      }
    }
  }
  puts "sram antennas: $diodes diodes"
  global_connect
  detailed_placement
  check_placement -verbose

  # constraints on the built tree
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_sdc constraints/func.sdc

  # global route
  pin_access
  if {[catch {global_route -congestion_report_file $build/route/congestion.rpt -verbose} message]} {
    write_db $build/route/groute_failed.odb
    error $message
  }
  estimate_parasitics -global_routing
  proc slack_line {} {
    format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
  }
  set before_repair [slack_line]
  puts "global route, before repair: $before_repair"

  # timing repair on routed parasitics
  # Hold is left to the ECO rounds, which repair it on extracted parasitics. The
  # global route's clock wires read up to 0.9 ns of skew between the gated and
  # the register trees at the fast corner, where the tree stage met hold, and repairing
  # that took an hour and 900 rounds at 4ac9093.
  # The chains of the first pass are kept here. Removing them cost 0.5 ns that
  # a second pass did not win back, and once stopped the repair at DRT-9419.
  # Slews are repaired to 1.0 ns as at placement, since the SDC gives back the
  # Liberty limit of 2.5 ns, and a nor3_1 on a net routed around u_bank2 then
  # kept a 1.8 ns slew and 1.5 ns of delay on the worst path.
  global_route -start_incremental
  set_max_transition 1.0 [current_design]
  repair_design
  repair_timing -setup -repair_tns 0 -verbose
  detailed_placement

  # The incremental route can end with overflow where the full route found none
  # (GRT-0116, 201 tracks in one gcell beside u_bank3's clock pin at 4ac9093), so
  # every net is then routed again.
  if {[catch {global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt} message]} {
    puts "incremental global route failed ($message), routing every net again"
    global_route -congestion_report_file $build/route/congestion_full.rpt -verbose
  }
  estimate_parasitics -global_routing

  # antennas
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
  check_antennas -report_file $build/route/groute_antennas.rpt
  estimate_parasitics -global_routing

  # reports after global route
  set_cmd_units -time ns -capacitance fF
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $build/route/groute_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $build/route/groute_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/groute_electrical.rpt
  report_design_area

  # congestion and density
  source flow/congestion.tcl

  set summary [open $build/route/groute_summary.txt w]
  puts $summary "global route, before repair: $before_repair"
  puts $summary "global route, after repair: [slack_line]"
  report_areas $summary
  close $summary
  save_image -resolution 2 -display_option {{Heat Maps/Routing Congestion} true} $build/route/groute_congestion.png
  write_guides $build/route/route.guide
  write_db $build/route/groute.odb
  if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
    exit
  }
}

# Detailed routing takes most of the run, and repair after it gains little, so
# it starts only when setup is nearly met at global route.
set setup_limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : -0.4}]
if {![info exists ::env(DETAILED_ROUTE_FROM)] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_limit} {
  error "setup WNS at global route is below $setup_limit ns, so detailed routing is not started"
}

# Each step of the detailed route leaves its database and SHA-256 in
# route/steps, so that two builds can be compared step by step.
file mkdir $build/route/steps
proc save_step {name} {
  global build
  set file $build/route/steps/$name.odb
  write_db $file
  set sum [lindex [exec sha256sum $file] 0]
  set list [open $build/route/steps/sha256.txt a]
  puts $list "$sum  $name.odb"
  close $list
  puts "route step $name: SHA-256 $sum"
}
file delete $build/route/steps/sha256.txt
save_step groute

# detailed route
set route_args [list -output_drc $build/route/drc.rpt -output_maze $build/route/maze.log \
  -drc_report_iter_step 5 -verbose 1]
# DROUTE_END_ITER stops the router early, for short comparisons only.
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route {*}$route_args
save_step detailed_route
if {[info exists ::env(DROUTE_END_ITER)]} {
  exit
}

# Each round of antenna repair reroutes the changed nets.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  save_step antenna_repair_$round
  detailed_route {*}$route_args
  save_step antenna_route_$round
}
check_antennas -report_file $build/route/antennas.rpt

# reports
set report [open $build/route/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations: $violations"
report_design_area
write_db $build/route/route.odb
if {$violations > 0} {
  error "detailed route ended with $violations violations"
}
