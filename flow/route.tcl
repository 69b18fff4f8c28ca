set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source $build/approved/library.tcl
file mkdir $build/route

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
read_db $build/cts/cts.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# parasitics and routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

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
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# timing repair on routed parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 0 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/route/groute_antennas.rpt
estimate_parasitics -global_routing

# reports after global route
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build/route/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $build/route/groute_hold.rpt
report_worst_slack -max -digits 3 > $build/route/groute_summary.txt
report_tns -digits 3 >> $build/route/groute_summary.txt
report_worst_slack -min -digits 3 >> $build/route/groute_summary.txt
report_design_area
write_guides $build/route/route.guide
write_db $build/route/groute.odb
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit
}

# detailed route
set route_args [list -output_drc $build/route/drc.rpt -output_maze $build/route/maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Each round of antenna repair reroutes the changed nets.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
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
