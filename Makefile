# Results follow the thread count (run record "Repeatability of the build");
# the releases are built with 7.
THREADS ?= 7
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT FLOW_HOME PYTHON_EXE
MODEL_PYTHON ?= /usr/bin/python3
PYTHON ?= $(PYTHON_EXE)
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
RTL_FILES ?= rtl/channel_tracker_pkg.sv $(filter-out rtl/channel_tracker_pkg.sv,$(sort $(wildcard rtl/*.sv)))

CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_VIEWS = $(foreach corner,$(CORNERS),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib) \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(wildcard $(SRAM)/lib/RM_IHPSG13_2P_256x*_c2_bm_bist_*.lib $(SRAM)/lef/RM_IHPSG13_2P_256x*_c2_bm_bist.lef)
LIBRARY = build/approved/library.tcl
APPROVED_VIEWS = $(LIBRARY) build/approved/sg13g2_approved.lef \
                 $(foreach corner,$(CORNERS),build/approved/sg13g2_approved_$(corner).lib)
# Each OpenROAD and Yosys step runs from a fixed path with a fixed
# environment, so that its result does not follow the checkout's path or the
# machine's variables (flow/tool_env.sh).
TOOL_ENV = flow/tool_env.sh
# Every target gives every step the same variables, since a step's memory
# layout, and with it its result, follows its environment: a stage that make
# place built is the stage that make signoff would build. A sign-off build
# routes whatever the global route gives, so that every check runs;
# route.tcl stops below this setup slack after the global route.
ROUTE_SETUP_LIMIT ?= -1000
export ROUTE_SETUP_LIMIT
OPENROAD_RUN = $(TOOL_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS)
PREFIX_ADDERS = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
TIMED = /usr/bin/time -f %e -o

.PHONY: all library synth synth-3units floorplan pdn place place-groute check-sdc-bad check-floorplan check-floorplan-bad check-engine-region check-engine-region-bad check-cells check-cells-bad check-spef-opens-bad check-reroute-cost-bad FORCE
.DELETE_ON_ERROR:

all: place check-floorplan check-engine-region check-cells

# A stage reruns only when the hash of its inputs changes, since each stamp is
# rewritten only then. Each stamp is taken after the stages that it hashes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

library: $(LIBRARY)

build/approved/inputs.sha256: FORCE
	$(call stamp,flow/approved_library.py $(KIT_VIEWS))

$(LIBRARY): build/approved/inputs.sha256
	$(TIMED) build/approved/seconds $(PYTHON) flow/approved_library.py --out build/approved

synth: build/synth/channel_tracker.v

build/synth/inputs.sha256: $(LIBRARY) FORCE
	$(call stamp,flow/synth.tcl $(PREFIX_ADDERS) $(RTL_FILES) $(APPROVED_VIEWS),units 2 $(RTL_FILES))

build/synth/channel_tracker.v: build/synth/inputs.sha256
	BUTTERFLY_UNITS=2 OUT_DIR=build/synth RTL_FILES="$(RTL_FILES)" \
	  $(TIMED) build/synth/seconds $(TOOL_ENV) $(YOSYS) -c flow/synth.tcl > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	@grep -A1 "cells$$" build/synth/stat_without_buffers.txt | head -1
	@grep "Chip area" build/synth/stat_without_buffers.txt

synth-3units: build/synth_3units/channel_tracker.v

build/synth_3units/inputs.sha256: $(LIBRARY) FORCE
	$(call stamp,flow/synth.tcl $(PREFIX_ADDERS) $(RTL_FILES) $(APPROVED_VIEWS),units 3 $(RTL_FILES))

build/synth_3units/channel_tracker.v: build/synth_3units/inputs.sha256
	BUTTERFLY_UNITS=3 OUT_DIR=build/synth_3units RTL_FILES="$(RTL_FILES)" \
	  $(TOOL_ENV) $(YOSYS) -c flow/synth.tcl > build/synth_3units/synth.log 2>&1 || { tail -20 build/synth_3units/synth.log; exit 1; }
	@grep -A1 "cells$$" build/synth_3units/stat_without_buffers.txt | head -1
	@grep "Chip area" build/synth_3units/stat_without_buffers.txt

floorplan: build/floorplan/floorplan.odb

build/floorplan/inputs.sha256: build/synth/channel_tracker.v FORCE
	$(call stamp,flow/floorplan.tcl flow/read_design.tcl flow/check_sdc.tcl constraints/func.sdc build/synth/channel_tracker.v $(APPROVED_VIEWS))

build/floorplan/floorplan.odb: build/floorplan/inputs.sha256
	$(TIMED) build/floorplan/seconds $(OPENROAD_RUN) flow/floorplan.tcl > build/floorplan/floorplan.log 2>&1 || { tail -20 build/floorplan/floorplan.log; exit 1; }
	@grep "^cells\|^core\|^die" build/floorplan/floorplan.log

pdn: build/pdn/pdn.odb

build/pdn/inputs.sha256: build/floorplan/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl build/floorplan/floorplan.odb)

build/pdn/pdn.odb: build/pdn/inputs.sha256
	$(TIMED) build/pdn/seconds $(OPENROAD_RUN) flow/pdn.tcl > build/pdn/pdn.log 2>&1 || { tail -20 build/pdn/pdn.log; exit 1; }

place: build/place/place.odb

build/place/inputs.sha256: build/pdn/pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/read_design.tcl flow/check_sdc.tcl constraints/func.sdc build/pdn/pdn.odb $(APPROVED_VIEWS))

build/place/place.odb: build/place/inputs.sha256
	QT_QPA_PLATFORM=offscreen $(TIMED) build/place/seconds $(OPENROAD_RUN) flow/place.tcl > build/place/place.log 2>&1 || { tail -20 build/place/place.log; exit 1; }
	@cat build/place/summary.txt

# global route of the placed database, to judge a floorplan before the tree
place-groute: build/place/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/place_groute.tcl > build/place/groute.log 2>&1 || { tail -20 build/place/groute.log; exit 1; }
	@cat build/place/groute_summary.txt

check-floorplan: build/place/place.odb
	$(OPENROAD) -python -no_init -exit flow/check_floorplan.py $(or $(CHECK_DB),build/place/place.odb)

# Two bad constraint sets, on which check_sdc must stop: the functional one
# without the llr output delays, which leaves 40 endpoints unconstrained, and
# the functional one with a false path to a pin that does not exist.
check-sdc-bad: build/place/place.odb
	@rm -rf build/tests/sdc_bad
	@mkdir -p build/tests/sdc_bad/constraints
	@cp constraints/func.sdc build/tests/sdc_bad/constraints/
	@patch -s -p1 -d build/tests/sdc_bad < tests/checks/func_sdc_no_llr_delay.patch
	@if CHECK_SDC=build/tests/sdc_bad/constraints/func.sdc CHECK_DB=build/place/place.odb $(OPENROAD) -no_init -exit \
	    flow/check_sdc.tcl > build/tests/check_sdc_unconstrained.log 2>&1; then \
	  cat build/tests/check_sdc_unconstrained.log; echo "check_sdc passed constraints without the llr output delays"; exit 1; fi
	@grep "There are 40 unconstrained endpoints" build/tests/check_sdc_unconstrained.log
	@if CHECK_SDC=tests/checks/func_sdc_missing_pin.sdc CHECK_DB=build/place/place.odb $(OPENROAD) -no_init -exit \
	    flow/check_sdc.tcl > build/tests/check_sdc_missing_pin.log 2>&1; then \
	  cat build/tests/check_sdc_missing_pin.log; echo "check_sdc passed a constraint on a missing pin"; exit 1; fi
	@grep "STA-0363.*u_missing/D" build/tests/check_sdc_missing_pin.log
	@echo "check_sdc failed on the unconstrained outputs and the missing pin, as it must"

# The bad database has u_estimate turned to R180 and u_bank3 moved 30 um into
# its west halo, which the check must name and fail on.
check-floorplan-bad: build/place/place.odb
	@mkdir -p build/tests
	@$(OPENROAD) -python -no_init -exit tests/checks/floorplan_bad.py build/place/place.odb build/tests/floorplan_bad.odb \
	  > build/tests/floorplan_bad_make.log 2>&1 || { cat build/tests/floorplan_bad_make.log; exit 1; }
	@if $(OPENROAD) -python -no_init -exit flow/check_floorplan.py build/tests/floorplan_bad.odb > build/tests/check_floorplan_bad.log 2>&1; then \
	  cat build/tests/check_floorplan_bad.log; echo "check_floorplan passed a database with a turned and a moved macro"; exit 1; fi
	@grep "u_estimate.u_macro is R180, planned R0" build/tests/check_floorplan_bad.log
	@grep "lie in the halo of u_engine.u_bank3.u_macro" build/tests/check_floorplan_bad.log
	@echo "check_floorplan failed on the turned and the moved macro, as it must"

check-engine-region: build/place/place.odb
	$(OPENROAD) -python -no_init -exit flow/check_engine_region.py build/place/place.odb build/place/engine_cells.txt

# The bad database has every fifth engine cell moved north of u_bank2, which
# leaves about 80% of the engine area in its region.
check-engine-region-bad: build/place/place.odb
	@mkdir -p build/tests
	@$(OPENROAD) -python -no_init -exit tests/checks/engine_region_bad.py build/place/place.odb build/place/engine_cells.txt \
	  build/tests/engine_region_bad.odb > build/tests/engine_region_bad_make.log 2>&1 || { cat build/tests/engine_region_bad_make.log; exit 1; }
	@if $(OPENROAD) -python -no_init -exit flow/check_engine_region.py build/tests/engine_region_bad.odb build/place/engine_cells.txt \
	    > build/tests/check_engine_region_bad.log 2>&1; then \
	  cat build/tests/check_engine_region_bad.log; echo "check_engine_region passed a database with engine cells north of u_bank2"; exit 1; fi
	@grep "FAIL engine region: .* of the engine area lies in its region" build/tests/check_engine_region_bad.log
	@echo "check_engine_region failed on the moved engine cells, as it must"

# The signoff target names the final netlist and GDS.
check-cells: build/synth/channel_tracker.v build/place/place.odb
	$(PYTHON) flow/check_cells.py build/synth/channel_tracker.v $(or $(CHECK_NETLIST),build/place/channel_tracker.v) $(CHECK_GDS)

# The bad netlist holds one removed cell (sg13g2_nand4_1), which the check must
# name and fail on.
check-cells-bad:
	@mkdir -p build/tests
	@if $(PYTHON) flow/check_cells.py tests/cases/check_cells/removed_cell.v > build/tests/check_cells_bad.log; then \
	  cat build/tests/check_cells_bad.log; echo "check_cells passed a netlist with a removed cell"; exit 1; fi
	@grep "u_all is sg13g2_nand4_1, which is not approved" build/tests/check_cells_bad.log
	@echo "check_cells failed on the removed cell, as it must"

# The check for nets in pieces, on a SPEF with one whole net and one in pieces.
check-spef-opens-bad:
	@mkdir -p build/tests
	@if $(MODEL_PYTHON) flow/spef_opens.py tests/cases/spef_opens/pieces.spef --fail > build/tests/spef_opens_bad.log 2>&1; then \
	  cat build/tests/spef_opens_bad.log; echo "spef_opens passed a net in pieces"; exit 1; fi
	@grep -x "net_pieces u_diode/A" build/tests/spef_opens_bad.log
	@if grep "^net_joined" build/tests/spef_opens_bad.log; then echo "spef_opens listed a whole net"; exit 1; fi
	@echo "spef_opens failed on the net in pieces, as it must"

# The reroute report, on an endpoint list with a line of five fields.
check-reroute-cost-bad:
	@mkdir -p build/tests
	@if $(MODEL_PYTHON) flow/reroute_cost.py tests/cases/reroute_cost/estimates.txt tests/cases/reroute_cost/short_line.txt \
	    > build/tests/reroute_cost_bad.log 2>&1; then \
	  cat build/tests/reroute_cost_bad.log; echo "reroute_cost passed a short line"; exit 1; fi
	@grep "short_line.txt:2: unparsed line" build/tests/reroute_cost_bad.log
	@echo "reroute_cost failed on the short line, as it must"

# continuous integration
# The flow part builds through placement, where a constraint that matches
# nothing, an unconstrained endpoint or an open supply pin stops its stage,
# and then runs the floorplan and cell checks, each with its bad case, and the
# early sign-off run on the placed database.
.PHONY: ci ci-flow test-model function proofs
ci: test-model proofs function ci-flow

ci-flow:
	@mkdir -p build/ci
	$(TIMED) build/ci/flow_seconds $(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-sdc-bad check-floorplan check-floorplan-bad check-engine-region check-engine-region-bad \
	  check-cells check-cells-bad check-spef-opens-bad check-reroute-cost-bad
	$(SIGNOFF) run signoff/channel_tracker.toml --early build/place/place.odb --out build/ci/early

test-model:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Bit 4 of the gate's low partial product held at 1 changes no output, which
# leaves its mutant alive. The same proof with bit 6 must fail.
# The input stage's ready decision takes its queue-count tests from the count
# before the edge (RTL freeze table of the plan); it is proven equal to
# the decision before, and a copy with one test moved must fail the proof.
proofs:
	@mkdir -p build/tests
	$(MODEL_PYTHON) tests/proofs/ls_partial_product.py
	@if $(MODEL_PYTHON) tests/proofs/ls_partial_product.py --bit 6 > build/tests/proof_bit6.log 2>&1; then \
	  cat build/tests/proof_bit6.log; echo "the proof passed with bit 6 held at 1"; exit 1; fi
	@grep "^FAIL: product_imag_low\[6\] stuck at 1 is not proven equal" build/tests/proof_bit6.log
	@echo "the proof failed with bit 6 held at 1, as it must"
	tests/proofs/bin_input_ready.sh rtl/bin_input.sv build/tests/ready
	@sed "s/occupancy\[c\] < 7'd62 ||/occupancy[c] < 7'd61 ||/" rtl/bin_input.sv > build/tests/bin_input_bad.sv
	@if tests/proofs/bin_input_ready.sh build/tests/bin_input_bad.sv build/tests/ready_bad > /dev/null 2>&1; then \
	  echo "the ready proof passed on a ready decision that differs"; exit 1; fi
	@grep -q "Found 4 unproven" build/tests/ready_bad/bin_input_ready.log
	@echo "the ready proof failed on a ready decision that differs, as it must"

function:
	signoff run signoff/channel_tracker.toml --only lock,design,bench,mutants,coverage --out build/ci/function

# stages after placement
-include flow/back_end.mk

# layer digests and layer tables of GDS files. Release 1.1's metal-only ECO on
# release 1.0.1's database (flow/eco1.mk, flow/eco1*.tcl, flow/eco1_nets.py,
# eco/strict_threshold.patch, signoff/channel_tracker_eco1.toml) runs at commit
# f92ca70 and is not part of this build.
-include flow/gds_layers.mk

# own checks
-include flow/checks/checks.mk
