set corner $::env(CORNER)
set corners [list $corner]
set design_file $::env(DB)
source flow/read_design.tcl

# parasitics before and after the SDC, as sign-off reads them
set ::clock_tree_built 1
read_spef -corner $corner $::env(SPEF)
read_sdc constraints/func.sdc
read_spef -corner $corner $::env(SPEF)
set_cmd_units -time ns -capacitance fF

# slack at every input pin of the listed nets
set check [expr {$corner eq "slow" ? "max" : "min"}]
set listing [open $::env(PATHS)]
set report [open $::env(REPORT) w]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line kind name
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    puts $report [format "%-9s %-28s %-44s %s" $kind $name "(no such net)" -]
    continue
  }
  foreach pin [get_pins -of_objects $nets] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    puts $report [format "%-9s %-28s %-44s %7.3f" $kind $name [get_full_name $pin] [get_property $pin slack_$check]]
  }
}
close $listing
close $report
