source build/approved/library.tcl
file mkdir build/pdn
read_db build/floorplan/floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 and Metal5 both run east to west, so the rails reach the grid through
# via stacks under the TopMetal1 straps. The Metal5 straps repeat every 22.68 um
# (six rows) and cross each SRAM's 47 um VDD! pin section at least twice.
# TopMetal1 carries the block pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 9.34 -pitch 22.68 -offset 5.67 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grids
# The supply pins of a macro in R0 or MX run north to south on Metal4 under
# the Metal5 straps. In the upright banks they run east to west, along the
# Metal5 straps, and the TopMetal1 straps cross them instead.
set upright {}
set level {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      lappend upright "^[string map {. \\.} [$inst getName]]\$"
    } else {
      lappend level "^[string map {. \\.} [$inst getName]]\$"
    }
  }
}
define_pdn_grid -macro -name sram -instances $level -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
if {[llength $upright]} {
  define_pdn_grid -macro -name sram_upright -instances $upright -grid_over_boundary -halo {2 2 2 2}
  add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
}

pdngen

# every sram supply pin on the grid
set landings {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend landings [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set open_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$pin getNet] getName]
    set vias 0
    foreach shape [$pin getGeometries] {
      lassign $shape layer rect
      foreach landing $landings {
        lassign $landing via_net x0 y0 x1 y1
        if {$via_net eq $net && $x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
          incr vias
        }
      }
    }
    puts "[$inst getName]/[[$pin getMTerm] getName] $net: $vias vias"
    if {$vias == 0} {
      lappend open_pins [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "sram supply pins without a via: $open_pins"
}
check_power_grid -net VDD -floorplanning -error_file build/pdn/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file build/pdn/VSS.rpt

write_db build/pdn/pdn.odb
