set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source $build/approved/library.tcl
file mkdir $build/final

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
read_db $build/route/route.odb
set block [ord::get_db_block]

# fill
# Plain fill only, since the decap cells break M1.b in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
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
  error "supply pins left open: [lrange $open_supplies 0 9]"
}

# final checks
check_antennas -report_file $build/final/antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/channel_tracker.v

# timing on extracted parasitics
# The SPEF is read after the SDC, so that the port loads are timed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/final/channel_tracker.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/final/channel_tracker.spef
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build/final/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $build/final/hold.rpt
report_worst_slack -max -digits 3 > $build/final/summary.txt
report_tns -digits 3 >> $build/final/summary.txt
report_worst_slack -min -digits 3 >> $build/final/summary.txt
report_clock_skew -digits 3 >> $build/final/summary.txt
