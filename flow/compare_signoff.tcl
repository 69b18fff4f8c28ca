# The corner reports' way of timing: one corner loaded, the SPEF read before
# and after the SDC. Every endpoint's slack and the slew at every macro input
# are written for compare_signoff.py.
set corner $::env(CORNER)
set corners [list $corner]
set design_file $::env(DB)
source flow/read_design.tcl

set spef $::env(SPEF)
if {![file readable $spef]} {
  error "no SPEF at $spef"
}
set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/func.sdc
set_cmd_units -time ns -capacitance fF

proc macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$pin getMTerm] getName]
      }
    }
  }
  return [lsort $pins]
}

set table [open $::env(OUT) w]
set source $::env(LABEL)
read_spef $spef
puts $table [join [list parasitics $source $spef] \t]
foreach side {max min} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $table [join [list slack $source $side [$end check_role] [format %.6f [sta::time_sta_ui [$end slack]]] \
      [get_full_name [$end pin]]] \t]
    incr count
  }
  if {!$count} {
    error "no $side path ends on $source parasitics"
  }
  puts $table [join [list worst $source $side [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
}
set count 0
foreach name [macro_inputs] {
  set pin [get_pins $name]
  puts $table [join [list slew $source $name [format %.6f [get_property $pin slew_max]]] \t]
  incr count
}
if {!$count} {
  error "no macro inputs found"
}
puts $table end
close $table
