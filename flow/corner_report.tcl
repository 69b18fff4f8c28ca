# With several corners loaded, a clock's latency can mix them, so the SRAM
# clock lead and the hold at the macros are judged one corner at a time.
set corner $::env(CORNER)
set corners [list $corner]
set design_file $::env(DB)
source flow/read_design.tcl

# parasitics
# The port budgets take the mean clock arrival when the SDC is read, so an
# SPEF is read before it as well as after it.
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# report
source flow/sram_clock.tcl
set report [open $::env(REPORT) w]
puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner_name($corner) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [join [sram_report $corner] \n]
close $report

# worst endpoints, to set against the estimates of the ECO round before
if {[info exists ::env(SLACKS)]} {
  source flow/endpoint_slacks.tcl
  file delete $::env(SLACKS)
  write_endpoint_slacks $::env(SLACKS) [expr {$corner eq "fast" ? "hold" : "setup"}] $corner 300
}

# the hold patch, timed again
# The patch stage lists each macro input that it buffered with its hold slack
# before the patch, timed as here. On the extraction after the patch, each
# must be better, or the patch did not do what it is for.
if {[info exists ::env(PATCHED)] && $corner eq "fast"} {
  set listing [open $::env(PATCHED)]
  set lines [split [string trim [read $listing]] \n]
  close $listing
  set worse 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name before]} {
      error "hold patch list: unparsed line '$line'"
    }
    set paths [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1]
    if {![llength $paths]} {
      error "hold patch: no hold path to $name"
    }
    set after [get_property [lindex $paths 0] slack]
    puts [format "hold patch: %s %.3f ns before, %.3f ns after" $name $before $after]
    if {$after <= $before} {
      incr worse
    }
  }
  if {$worse} {
    error "hold patch: $worse patched pins no better than before"
  }
}
