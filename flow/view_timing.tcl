# Port timing of the flat layout or of its timing model, one corner, written
# for view_compare.py: a line for each port and check with the worst slack.
set corner $::env(CORNER)
set corners [list $corner]
set side $::env(SIDE)

if {$side eq "flat"} {
  set design_file $::env(DB)
  source flow/read_design.tcl
  read_sdc $::env(CONSTRAINTS)
  read_spef $::env(SPEF)
} else {
  # sta, since openroad links a netlist only against LEF views
  source build/approved/library.tcl
  define_corners $corner
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design $::env(TOP)
  read_sdc $::env(CONSTRAINTS)
}
set_cmd_units -time ns -capacitance pF

proc worst_slack {args} {
  set slack ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : $slack}]
}

# The model side names each net after its port.
proc total_cap {port} {
  set net $port
  if {[info commands ord::get_db_block] ne ""} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set net [$net getName]
  }
  sta::redirect_string_begin
  report_net -digits 6 $net
  set text [sta::redirect_string_end]
  if {![regexp -line {Total capacitance:\s+([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    error "no total capacitance for $port in:\n$text"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

set out [open $::env(OUT) w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  puts $out "$name\tsetup\t[worst_slack -from $port -path_delay max]"
  puts $out "$name\thold\t[worst_slack -from $port -path_delay min]"
  puts $out "$name\tcap\t[total_cap $name]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $out "$name\toutput_max\t[worst_slack -to $port -path_delay max]"
  puts $out "$name\toutput_min\t[worst_slack -to $port -path_delay min]"
}
close $out
