yosys -import

set top channel_tracker
set units $::env(BUTTERFLY_UNITS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source build/approved/library.tcl
set liberty [lindex $corner_libs(slow) 0]

# cells and macros as black boxes
foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}

# elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $top -G BUTTERFLY_UNITS=$units {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_slgcp_1

# generic synthesis
# Carry chains map to Kogge-Stone prefix trees. With Yosys's default
# Brent-Kung trees the demapper subtractions and the gate products missed the
# period by up to 1.8 ns before placement. The prefix trees cost 3% more cells.
set prefix_adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -extra-map $prefix_adders
chformal -remove
delete t:\$print
opt -purge

# registers onto the scan flop
# The family has only an active-low clear, so sets are turned into clears with
# inverters around the flop, and a flop without reset gets RESET_B tied high.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
splitnets
yosys rename -wire t:\$_DFF_*
set flop_map [open $out_dir/scan_flop_map.v w]
puts $flop_map {module \$_DFF_P_ (input D, input C, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SCD(Q), .SCE(1'b0), .RESET_B(1'b1), .Q(Q));
endmodule
module \$_DFF_PN0_ (input D, input C, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SCD(Q), .SCE(1'b0), .RESET_B(R), .Q(Q));
endmodule}
close $flop_map
techmap -map $out_dir/scan_flop_map.v
opt -purge
setundef -zero

# logic mapping
# The area script maps for delay (map -B 0.9 with sizing) and met the clock
# where the default script did not. Its buffers are removed at the floorplan.
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
abc -script $abc_script -liberty $liberty {*}$dont_use_args -constr $out_dir/abc.constr -D 7142

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# reports
tee -o $out_dir/check.txt check
set liberty_args [concat {*}[lmap lib $corner_libs(slow) {list -liberty $lib}]]
tee -o $out_dir/stat.txt stat {*}$liberty_args
tee -o $out_dir/stat_without_buffers.txt stat {*}$liberty_args t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
