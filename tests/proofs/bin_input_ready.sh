#!/bin/bash
# Proves that bin_input as given (the first argument) has the same registers,
# outputs and next-state functions as bin_input at 93d0932, before its ready
# decision took the queue-count tests from the count before the edge. Yosys
# matches the two designs' registers and wires by name and proves every
# matched pair equal by induction; an unproven pair fails the proof.
set -euo pipefail
gate=$1
work=$2
mkdir -p "$work"
git show 93d0932:rtl/bin_input.sv > "$work/bin_input_93d0932.sv"
yosys -q -l "$work/bin_input_ready.log" -p "
read_slang rtl/channel_tracker_pkg.sv $work/bin_input_93d0932.sv --top bin_input
rename bin_input gold
design -stash gold
read_slang rtl/channel_tracker_pkg.sv $gate --top bin_input
rename bin_input gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
" > /dev/null
grep "Equivalence successfully proven" "$work/bin_input_ready.log"
