# Worst endpoints of one check at one corner, one line each:
#   check corner endpoint slack startpoint launch_clock capture_clock
# with the clock arrivals at the launching and capturing registers' clock
# pins in ns, or "-" where the start or end is no register. Two such lists of
# the same database before and after a reroute show how much of each slack
# change came from the clock and how much from the data path
# (flow/reroute_cost.py). Needs sram_clock.tcl for clock_arrival.
proc register_clock_pin {pin} {
  # the database's names escape brackets, so the instance is found through
  # the pin and not by name
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return [$inst getName]/CLK
}

proc write_endpoint_slacks {file check corner count} {
  set delay [dict get {setup max hold min} $check]
  # A path end is stale once the next search runs, so each is read at once.
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
                  -sort_by_slack] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    lappend rows [list [get_full_name $end] [get_property $path slack] [get_full_name $start] \
      [register_clock_pin $start] [register_clock_pin $end]]
  }
  if {![llength $rows]} {
    error "endpoint slacks: no $check path at $corner"
  }
  # one full search, then every arrival is read from it
  sta::find_timing_cmd 1
  set out [open $file a]
  foreach row $rows {
    lassign $row end slack start launch_pin capture_pin
    set arrivals {}
    foreach pin [list $launch_pin $capture_pin] {
      # clock_arrival knows the clock clk only; a register of pclk gets "-"
      if {$pin eq "" || [catch {format %.4f [clock_arrival $pin $corner 0]} arrival]} {
        set arrival -
      }
      lappend arrivals $arrival
    }
    puts $out [format "%s %s %s %.4f %s %s %s" $check $corner $end $slack $start {*}$arrivals]
  }
  close $out
}
