set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "$build/route/route.odb"}]
set out [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "$build/final"}]
file mkdir $out

set corners {slow typ fast}
set design_file $routed
source flow/read_design.tcl

# fill
# Plain fill only, since the decap cells break M1.b in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# supply pins
# The connection rules of the power grid stage are kept in the database.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "[llength $open_supplies] supply pins left open: [lrange $open_supplies 0 9]"
}

# unique names
# A net with the name of an instance stops Yosys reading the netlist, and the
# clock fanout split of the tree stage makes such pairs. Those nets take a
# suffix here.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed after an instance of the same name: $renamed"

# final checks
check_antennas -report_file $out/antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/channel_tracker.v

# extraction
# The flow's rules are nominal. Sign-off's SPEF of the slow and fast corners
# is the nominal one with its capacitance scaled by 1.12 and 0.88 and its
# resistance left alone, and the flow's is made the same way. Scaling the
# resistance as well had left the flow up to 0.04 ns optimistic on setup.
# Each adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/channel_tracker_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/channel_tracker_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/channel_tracker_fast.spef

# timing on extracted parasitics
# The port budgets take the mean clock arrival when the SDC is read, so the
# SPEF is read before it as well as after it, as sign-off reads them.
set ::clock_tree_built 1
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/channel_tracker_$corner.spef
}
read_sdc constraints/func.sdc
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/channel_tracker_$corner.spef
}
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set summary [open $out/summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (all corners in one session)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $summary [format "standard cells %d, %.0f um2, fill left out" $cells $cell_area]
close $summary
report_clock_skew -digits 3 > $out/skew.rpt

# layout picture
save_image -resolution 2 $out/final.png
