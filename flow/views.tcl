set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set views $build/views
set work $views/characterize
file mkdir $work
set view $::env(VIEW)

if {$view in {drive model}} {
  set corner $::env(CORNER)
  set corners [list $corner]
}
set design_file $build/final/final.odb
source flow/read_design.tcl

# netlists
if {$view eq "netlist"} {
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell isFiller] || [string match sg13g2_decap_* [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/channel_tracker.v
  write_verilog -include_pwr_gnd $views/channel_tracker_physical.v
  exit
}

# mode constraints
# Read before the tree is counted as built, each port budget is written
# against the clock alone, since the registers that the block's SDC takes as
# reference pins are no pins of the chip.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  set written $views/channel_tracker_$mode.sdc
  write_sdc -no_timestamp -digits 4 $written

  # The budgets count from the mean clock arrival at the registers, so the
  # arrival that each corner's model session measured is put at the top.
  set arrival {}
  foreach corner {slow typ fast} {
    set source [open $work/channel_tracker_$corner_name($corner)_clocks.tsv]
    foreach line [split [string trim [read $source]] \n] {
      lassign [split $line \t] clock time
      dict lappend arrival $clock "$corner_name($corner) $time ns"
    }
    close $source
  }
  set source [open $written]
  set constraints [read $source]
  close $source
  set sdc [open $written w]
  puts $sdc "# Every port delay counts from the mean arrival of its clock at the"
  puts $sdc "# block's registers, measured from the clock pin in functional mode:"
  dict for {clock times} $arrival {
    puts $sdc "#   $clock: [join $times {, }]"
  }
  puts -nonewline $sdc $constraints
  close $sdc
  exit
}

set library channel_tracker_$corner_name($corner)

# The clocks, derates, case analysis, loads and exceptions of the block, and
# nothing at the ports, which write_timing_model sets itself.
set source [open constraints/func.sdc]
set block_constraints {}
foreach line [split [read $source] \n] {
  if {[regexp {^(source|create_clock|set_timing_derate|set_case_analysis|set_load|set_max_delay|set_false_path)\M} $line]} {
    lappend block_constraints $line
  }
}
close $source
lappend block_constraints "set_propagated_clock \[all_clocks\]"
set model_sdc $work/model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [join $block_constraints \n]

# input transitions
# The block was closed with an sg13g2_buf_4 at every input, so the model is
# taken at the transition that it gives. Its delay stays out of the model,
# because write_timing_model counts a driving cell into every arc.
set slews $work/${library}_slews.tsv
if {$view eq "drive"} {
  close $sdc
  read_sdc $model_sdc
  file delete $model_sdc
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  read_spef $build/final/channel_tracker_$corner.spef
  set out [open $slews w]
  foreach port [all_inputs] {
    puts $out [format "%s\t%.5f\t%.5f" [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  close $out
  exit
}
set source [open $slews]
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] port rise fall
  puts $sdc "set_input_transition -rise $rise \[get_ports {$port}\]"
  puts $sdc "set_input_transition -fall $fall \[get_ports {$port}\]"
}
close $source
close $sdc
file copy -force $build/final/channel_tracker_$corner.spef $views/$library.spef

# timing model
read_sdc $model_sdc
file delete $model_sdc
read_spef $build/final/channel_tracker_$corner.spef
write_timing_model -library_name $library -cell_name channel_tracker $work/$library.raw.lib

# check arcs on the derated layout
# write_timing_model leaves the derates out of the setup and hold arcs, and the
# chip's derates never reach a check arc, so each arc is measured again here
# with the block's derates, from the port at its clock's edge.
set_cmd_units -time ns
set arcs [open $work/${library}_checks.tsv w]
set inputs {}
foreach port [all_inputs] {
  if {![llength [get_clocks -quiet [get_full_name $port]]]} {
    lappend inputs $port
  }
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach check {setup hold} delay {max min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne ""} {
          set value [expr {$check eq "setup" ? $period - $worst : -$worst}]
          puts $arcs [format "%s\t%s\t%s\t%s\t%.5f" [get_full_name $port] $clock_name $check $edge $value]
        }
      }
    }
  }
}
close $arcs

# mean clock arrival at the registers, which the port budgets count from
set arrivals [open $work/${library}_clocks.tsv w]
foreach clock [all_clocks] {
  puts $arrivals [format "%s\t%.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $arrivals
