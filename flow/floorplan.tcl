source flow/check_sdc.tcl
file mkdir build/floorplan
set design_file build/synth/channel_tracker.v
source flow/read_design.tcl

# constraints
read_sdc constraints/func.sdc
check_constraints

# synthesis buffers
# ABC leaves about one buffer per logic cell on this kit. They are removed here
# and repair_design buffers the placed netlist again.
remove_buffers

# scan enable
# Every flop leaves synthesis with SCE tied low and SCD on its own Q. SCE goes
# to scan_en now, so that placement and repair see the enable tree, and SCD is
# stitched after placement.
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect $scan_enable
  incr flops
}
puts "scan enable connected to $flops flops"

# size of the block
# Every tie load gets its own tie cell below, and placement regroups them to
# eight loads a tie, so ties are counted that way.
set cell_area 0.0
set macro_area 0.0
set tie_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set tie_extra [expr {$tie_extra + (ceil($loads / 8.0) - 1) * $area}]
      }
    }
  }
}
set cell_area [expr {$cell_area + $tie_extra}]

# The core is sized for the routed cell area of the first full pass, which
# was 15% above the synthesized area once the tree, repair, hold buffers and
# diodes were in.
set routed_cell_area 971136
set utilization 0.56
set aspect 1.4
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
puts [format "cells %.0f um2 synthesized (ties %.0f), %.0f um2 routed, macros %.0f um2, at %.0f%%: core %.0f um2" \
  $cell_area $tie_extra $routed_cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# outline
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}] \
  $core_width $core_height $core_x $core_y]

# tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get the
# cells' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# macros
# The four banks stand round a square engine region at the south-west corner,
# each with its pin edge toward it. u_bank0 lies on the south edge and u_bank2
# above the region, u_bank1 and u_bank3 are turned upright at its west and east
# sides. Metal5, the one signal layer over a macro, runs east to west, so a bank
# between the engine and the rest of the logic is a wall for north-south wiring,
# and the region is square so that no macro lies between two engine cells. The
# region is 760 um on a side, which takes the 252,000 um2 of engine cells, or
# 356,000 um2 with the placer's padding, at the density that the placer sets
# for the other units (61%). u_bank0 and u_bank2 end 40 um short of
# the region's east side and the upright banks start level with its south
# side, so that its north-east and south-east corners open to the rest of the
# core. The other units fill the band above u_bank2 and the east part of the
# core, with u_reliability on the south edge at the east, its pins up. The
# halo is 40 um at the ends of a macro, where it also takes the 40 um strip to
# the core edge, and 20 um along its long edges. Halos and the row cuts are
# given in the macro's own axes, so they turn with the upright banks.
set halo 20.0
set side_halo 40.0
set wide_width 702.83
set narrow_width 419.95
set macro_height 136.97
set edge 40.0
set region_size 760.0
set region_west [expr {$core_x + $edge + $macro_height + $halo}]
set region_south [expr {$core_y + $macro_height + $halo}]
set region_east [expr {$region_west + $region_size}]
set region_north [expr {$region_south + $region_size}]
set bank_x [expr {$region_east - $side_halo - $wide_width}]
set north [expr {$core_y + $core_height - $macro_height}]
set places [dict create \
  u_bank0 [list $bank_x $core_y MX] \
  u_bank1 [list [expr {$core_x + $edge}] $region_south R90] \
  u_bank2 [list $bank_x [expr {$region_north + $halo}] R0] \
  u_bank3 [list [expr {$region_east + $halo}] $region_south MXR90] \
  u_symbol_buffer [list [expr {$core_x + $edge}] $north R0] \
  u_estimate [list [expr {$core_x + $core_width - $edge - $wide_width}] $north R0] \
  u_reliability [list [expr {$core_x + $core_width - $edge - $narrow_width}] $core_y MX]]
if {$region_north + $halo + $macro_height + 2 * $halo + 100 > $north} {
  error "the band above u_bank2 is under 100 um"
}

set side [expr {round($side_halo * $dbu)}]
set end [expr {round($halo * $dbu)}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(u_\w+)\.u_macro$} [$inst getName] -> unit] || ![dict exists $places $unit]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  lassign [dict get $places $unit] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  $inst setHalo $side $end $side $end 0
  lappend placed $unit
}
if {[llength $placed] != [dict size $places]} {
  error "placed [lsort $placed], expected [lsort [dict keys $places]]"
}

# rows
# Cutting leaves short pieces of row beside the upright banks, which no supply
# strap reaches. Pieces under 40 um are removed.
cut_rows -halo_width_x $side_halo -halo_width_y $halo
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 40 * $dbu} {
    odb::dbRow_destroy $row
  }
}

# blockages
# The gap between the north macros carries the north pins and stays free of
# logic under a soft blockage. The corner west of u_bank0 and south of u_bank1
# is closed, since logic there would reach the rest only around the banks.
set gap_left [expr {$core_x + $edge + $wide_width + $side_halo}]
set gap_right [expr {$core_x + $core_width - $edge - $wide_width - $side_halo}]
create_blockage -soft -region [list $gap_left [expr {$north - $halo}] $gap_right [expr {$core_y + $core_height}]]
create_blockage -region [list $core_x $core_y $bank_x $region_south]

# pins
# Bins enter the band above u_bank2 from the west, LLRs leave from the east
# above u_reliability. Clocks, resets, APB and scan come down the gap between
# the north macros, with clk in its centre.
set band_bottom [expr {$region_north + $halo + $macro_height + $halo}]
set band_top [expr {$north - $halo}]
set die_top [expr {$core_y + $core_height + $margin_y}]
set_io_pin_constraint -pin_names [get_ports bin_*] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports llr_*] -region right:[expr {$core_y + $macro_height + $side_halo}]-$band_top
set north_pins [get_ports {clk rst_n pclk presetn apb_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $north_pins -region top:$gap_left-$gap_right
# The other pins keep 5 um from clk, since place_pins set two of them against
# it, which the router could not space apart on Metal4.
set clk_x [expr {($gap_left + $gap_right) / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $clk_x $die_top] -pin_size {0.2 0.8} -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks \
  -exclude top:[expr {$clk_x - 5}]-[expr {$clk_x + 5}]

# ties
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]

# reports
report_design_area
write_db build/floorplan/floorplan.odb
write_verilog build/floorplan/channel_tracker.v
