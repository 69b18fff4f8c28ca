set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/eco_patch
file mkdir $out

# hold at the sram inputs
# The ECO rounds read the hold at the SRAM data inputs up to 0.07 ns better
# than a session of the fast corner alone on the same database, and after the
# second round B_DIN[15] of u_bank0 missed by 4 ps. This stage times the
# extracted result as sign-off does, with the fast corner alone and the SPEF
# read before and after the SDC, and puts a buf_1 in front of every macro
# input whose hold slack is under 0.03 ns. Setup into the macros has over 1 ns.
#
# The buffer stands beside the net's driver, not beside the macro pin. The
# macro's hold time rises as the edge at its pin gets sharper: a buf_1 beside
# B_DIN[4] of u_bank1 at 1883c9d added 0.079 ns to the path and took its slew
# from 0.151 to 0.036 ns, which raised the hold time from 0.283 to 0.368 ns,
# and the pin's slack fell from +0.021 to +0.010 ns. Beside the driver, the
# buffer drives the long wire, so the edge at the pin stays slow. The pins and
# their slack before the patch go to patched.txt; the final stage times them
# again on its extraction and stops if one is not better.
set corners fast
set design_file $build/eco_second_routed/final.odb
source flow/read_design.tcl

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set spef $build/eco_second_routed/channel_tracker_fast.spef
set ::clock_tree_built 1
estimate_parasitics -placement
read_spef $spef
read_sdc constraints/func.sdc
read_spef $spef
set_cmd_units -time ns -capacitance fF
puts [format "before the patch: hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The pins are listed first, since a later path search frees the paths of an
# earlier one.
set short {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$inst getName]/[[$pin getMTerm] getName]
    set paths [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0.03} {
      lappend short [list $pin $name [get_property [lindex $paths 0] slack]]
    }
  }
}

# The buffers go in first, since the resizer stops at EST-0104 once the
# database is changed outside it. Fill and the old wires of the patched nets
# are removed after.
global_route -start_incremental
set index 0
set patched {}
set listing [open $out/patched.txt w]
foreach item $short {
  lassign $item pin name slack
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "hold patch: $name has no cell driving it"
  }
  set box [[$driver getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  puts $listing [format "%s %.4f" $name $slack]
  lappend patched [$pin getNet]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [[$pin getNet] getName] -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_patch$index -net_name hold_patch_net$index
  puts [format "hold patch: %s at %.3f ns behind hold_patch%d" $name $slack $index]
  incr index
}
close $listing
puts "hold patch: $index buffers"

# nets in pieces
# The detailed router can leave a net whose wire OpenRCX extracts in pieces,
# which sign-off's parasitics check fails. At 0402844 the tie net of eight
# antenna diodes at u_bank1 had the diode sram_antenna501 on a path of its own
# that starts on the rest of the wire, where OpenRCX did not join it, and
# routing the net again gave the same wire. The route stage puts
# a diode beside every SRAM input; on a net that has other such diodes, one
# that hangs apart protects nothing more, so it is removed and the net routed
# again. A piece that holds any other pin stops the stage.
set pieces [exec python3 flow/spef_opens.py $spef 2>@ stderr]
set removed_diodes 0
foreach line [split [string trim $pieces] \n] {
  if {$line eq ""} {
    continue
  }
  set apart [lassign $line name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "nets in pieces: $name is not in the database"
  }
  set diodes [lsearch -all -inline -glob [lmap it [$net getITerms] {[$it getInst] getName}] sram_antenna*]
  foreach pin $apart {
    set inst_name [lindex [split $pin /] 0]
    if {![string match sram_antenna* $inst_name] || [llength $diodes] < 2} {
      error "nets in pieces: $pin of $name lies apart from its driver"
    }
    set inst [$block findInst $inst_name]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    incr removed_diodes
    puts "nets in pieces: $name, diode $inst_name removed"
  }
  lappend patched $net
  puts "nets in pieces: $name routed again"
}
remove_fillers
foreach net $patched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pin [lindex [$net getITerms] 0]
  $pin disconnect
  $pin connect $net
}

# Only the new buffers move when they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {![string match hold_patch* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt

set route_args [list -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1]
detailed_route {*}$route_args
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    write_db $out/route_failed.odb
    error "net [$net getName] left without a wire"
  }
}
check_antennas -report_file $out/antennas.rpt

set report [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations: $violations"
write_db $out/route.odb
set summary [open $out/patch_summary.txt w]
puts $summary "hold patch: $index buffers, $removed_diodes diodes removed from nets in pieces, $violations router violations"
close $summary
if {$violations > 0} {
  error "patch route ended with $violations violations"
}
