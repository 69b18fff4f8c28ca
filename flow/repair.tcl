# Setup repair in two passes. One rebuffer call can string 50 buf_1 cells in
# series at one spot, which cost 1 ns once they were legalized. After the
# first pass, runs of 10 or more links (a rebuffer cell whose only load is a
# buffer within 30 um) are removed by name, since remove_buffers without names
# strips every buffer, the clock tree too. Shorter runs stay, because removing
# runs of 4 at global route cost 0.5 ns that the second pass, which only sizes,
# swaps pins and clones, did not win back.
proc repair_setup {args} {
  set block [ord::get_db_block]
  set limit [expr {30 * [$block getDbUnitsPerMicron]}]
  repair_timing -setup {*}$args

  set next [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [$pin getInst]
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] ||
        ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [[lindex $loads 0] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $limit} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
    }
  }

  set starts [dict keys $next]
  foreach name [dict values $next] {
    set starts [lsearch -all -inline -exact -not $starts $name]
  }
  set links {}
  foreach start $starts {
    set chain [list $start]
    while {[dict exists $next [lindex $chain end]] && [dict exists $next [dict get $next [lindex $chain end]]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 10} {
      lappend links {*}$chain
    }
  }
  puts "rebuffer chains: [llength $links] of [dict size $next] links removed"
  if {[llength $links]} {
    remove_buffers {*}$links
  }
  repair_timing -setup -skip_buffering {*}$args
  return [llength $links]
}
