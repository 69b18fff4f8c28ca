proc add_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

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
proc clock_arrival {pin_name corner {update 1}} {
  # update 0 leaves the arrivals as the last full search left them: a caller
  # that reads many pins of an unchanged design searches once, since a full
  # search for each pin took 0.8 s at this size
  if {$update} {
    sta::find_timing_cmd 1
  }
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

# lead tuning
# Each leaf is delayed by buf_1 cells (about 75 ps each at the slow corner)
# until its macros lead the register mean by 0.80 to 0.90 ns there. A step
# puts a buf_4 behind the macros' driver and turns that driver into a buf_1,
# so that only the leaf's short nets change, the long net keeps its parasitics
# in an ECO, and a buf_4 still drives the clock pins.
proc macro_clock_driver {unit} {
  set net [[[[ord::get_db_block] findInst $unit.u_macro] findITerm A_CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "$unit.u_macro has no clock driver"
}

proc delay_leaf {unit count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $unit.clock_buffer] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {} {$count > 0} {incr count -1} {
    set driver [macro_clock_driver $unit]
    set index 0
    while {[$block findInst $unit.clock_delay$index] ne "NULL"} {
      incr index
    }
    set net [[$driver findITerm X] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $unit.clock_delay$index \
      -net_name $unit.clock_delayed$index -location $location
    replace_cell [$driver getName] sg13g2_buf_1
  }
  if {$count < 0} {
    set delays {}
    foreach inst [$block getInsts] {
      if {[string match $unit.clock_delay* [$inst getName]]} {
        lappend delays [$inst getName]
      }
    }
    set delays [lsort -dictionary $delays]
    set delays [lrange $delays [expr {max(0, [llength $delays] + $count)}] end]
    if {[llength $delays]} {
      remove_buffers {*}$delays
    }
    set driver [macro_clock_driver $unit]
    if {[[$driver getMaster] getName] ne "sg13g2_buf_4"} {
      replace_cell [$driver getName] sg13g2_buf_4
    }
  }
}

proc tune_sram_leads {update} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    dict for {name lead} [sram_leads slow] {
      if {[string match */A_CLK $name] && ($lead < 0.81 || $lead > 0.89)} {
        delay_leaf [regsub {\.u_macro/A_CLK$} $name {}] [expr {int(round(($lead - 0.85) / 0.075))}]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    uplevel #0 $update
  }
}
