# OpenSTA only warns when an SDC name matches nothing, and the constraint is
# then lost without a trace. These messages stop the run instead.
proc ::sta::sta_warn {id msg} {
  if {$id in {349 351 361 363 366}} {
    utl::error STA $id $msg
  }
  utl::warn STA $id $msg
}

# rst_n and presetn carry only their set_max_delay, so the check for missing
# input delays is left out.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
          -multiple_clock -loops -generated_clocks]} {
    utl::error FLW 1 "check_setup found the problems above"
  }
  puts "check_setup: clean"
}

# standalone run on a database
if {[info exists ::env(CHECK_SDC)]} {
  source build/approved/library.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $corner_libs(slow) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  read_sdc $::env(CHECK_SDC)
  check_constraints
}
