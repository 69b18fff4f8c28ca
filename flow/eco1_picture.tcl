set design_file $::env(DB)
set corners {slow}
source flow/read_design.tcl

# area of the change
set listing [open $::env(PATHS)]
set nets {}
foreach line [split [string trim [read $listing]] \n] {
  lassign $line kind name
  if {$kind eq "rerouted" && ![string match spare*_low* $name] && ![string match spare*_high $name]} {
    lappend nets [$block findNet $name]
  }
}
close $listing
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach net $nets {
  foreach pin [$net getITerms] {
    set box [[$pin getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {expr {$value / double($dbu)}}]
puts "picture area: $area um"

# new and rerouted nets, and the spares used
foreach net $nets {
  select -type Net -name [$net getName] -highlight 0
}
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && [regexp {_(inv|nand2|nor2|mux2|a21oi|o21ai)_} [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        select -type Inst -name [$inst getName] -highlight 1
      }
    }
  }
}
# the other wires hide the change, so only the highlighted nets are drawn
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution 0.4 $::env(REPORT)
