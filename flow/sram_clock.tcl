proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK B_CLK} {
        lappend pins [$inst getName]/$name
      }
    }
  }
  return [lsort $pins]
}

# midway between the early and the late rising arrival, in ns
proc clock_arrival {pin_name corner} {
  sta::find_timing_cmd 1
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc sram_leads {corner} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach name [sram_clock_pins] {
    dict set leads $name [expr {$mean - [clock_arrival $name $corner]}]
  }
  return $leads
}

proc sram_report {corner} {
  set leads [sram_leads $corner]
  set values [dict values $leads]
  set slews {}
  foreach name [dict keys $leads] {
    lappend slews [get_property [get_pins $name] slew_max]
  }
  set lines {}
  lappend lines [format "registers %s: mean clock arrival %.3f ns" $corner [mean_clock_arrival clk $corner]]
  lappend lines [format "sram lead %s: mean %.3f ns, %.3f to %.3f ns over %d clock pins, clock slew at most %.3f ns" \
    $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values] [tcl::mathfunc::max {*}$slews]]
  foreach name [dict keys $leads] {
    if {![string match */A_CLK $name]} {
      continue
    }
    set macro [file dirname $name]

    # A path end is stale once the next search runs, so each is read at once.
    set path [find_timing_paths -path_delay min -corner $corner -to [get_cells $macro] -group_path_count 1]
    set hold [get_property $path slack]
    set hold_pin [lindex [split [get_full_name [get_property $path endpoint]] /] end]
    set path [find_timing_paths -path_delay max -corner $corner -to [get_cells $macro] -group_path_count 1]
    set setup [get_property $path slack]
    set path [find_timing_paths -path_delay max -corner $corner -from [get_cells $macro] -group_path_count 1]
    set read [get_property $path slack]
    lappend lines [format "  %-24s lead %.3f ns, hold slack %.3f ns at %s, setup slack in %.3f ns, out %.3f ns" \
      [regsub {\.u_macro$} $macro {}] [dict get $leads $name] $hold $hold_pin $setup $read]
  }
  return $lines
}
