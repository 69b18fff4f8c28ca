set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design_file $build/place/place.odb
source flow/read_design.tcl
read_sdc constraints/func.sdc

# global route of the placed database
# A floorplan is judged here, before the tree and the repairs. The adjustments
# are those of the routing stage, and congestion is allowed so that the
# overflow can be counted and mapped.
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/place/groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/place/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

source flow/congestion.tcl

# The router writes its congestion report only when some gcell overflows.
set congested 0
set overflow 0
if {[file exists $build/place/groute_congestion.rpt]} {
  set markers [open $build/place/groute_congestion.rpt r]
  while {[gets $markers line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr congested
      incr overflow $count
    }
  }
  close $markers
  if {$congested == 0} {
    error "the congestion report names no overflowing gcell"
  }
}

set summary [open $build/place/groute_summary.txt w]
puts $summary [format "global route of the placed database: setup WNS %.3f ns, TNS %.3f ns (slow_1p08V_125C)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [expr {$congested ? "overflow $overflow in $congested congested gcells" : "no overflow (the router wrote no congestion report)"}]
report_areas $summary
close $summary
save_image -resolution 2 -display_option {{Heat Maps/Routing Congestion} true} $build/place/groute_congestion.png
