set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set views $build/views
file mkdir $views

# A session without CORNER writes the abstract, the netlist and the SDC, and
# one with CORNER writes that corner's timing model and SPEF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner]
set design_file $build/final/final.odb
source flow/read_design.tcl

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views/channel_tracker.lef
  write_verilog $views/channel_tracker.v
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_spef $build/final/channel_tracker_slow.spef
  write_sdc -no_timestamp $views/channel_tracker.sdc
  exit
}
file copy -force $build/final/channel_tracker_$corner.spef $views/channel_tracker_$corner_name($corner).spef

# timing model
# The port drivers are left out, since write_timing_model counts the driving
# cell into every arc and the top level puts its own driver there.
set source [open constraints/func.sdc]
set constraints [read $source]
close $source
set model_sdc $views/model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $sdc
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
read_spef $build/final/channel_tracker_$corner.spef
write_timing_model -library_name channel_tracker_$corner_name($corner) -cell_name channel_tracker \
  $views/channel_tracker_$corner_name($corner).lib
