source build/approved/library.tcl
if {![info exists corners]} {
  set corners {slow fast}
}

# libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# design
if {[file extension $design_file] eq ".v"} {
  read_verilog $design_file
  link_design channel_tracker
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics and routing layers
# A netlist has no tracks yet, so the floorplan sets its layers after making
# them.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
