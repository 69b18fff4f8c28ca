BUILD ?= build
SIGNOFF ?= signoff
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TIME_STAGE = /usr/bin/time -f "%e s, %M kB" -o
GUI_RUN = QT_QPA_PLATFORM=offscreen

# make targets of the project's own checks, run by the signoff target
OWN_CHECKS ?= checks check-cells check-floorplan check-engine-region check-views-timing check-views-lef

.PHONY: cts groute route routed eco eco-routed eco-second eco-second-routed eco-patch finish gds views signoff

# one session for each corner, which is how sign-off times the layout
define corner_reports
	@for corner in slow fast; do \
	  CORNER=$$corner DB=$(1) $(if $(2),SPEF=$(2)_$$corner.spef) $(if $(4),PATCHED=$(4)) REPORT=$(3)_$$corner.txt SLACKS=$(3)_$${corner}_slacks.txt $(OPENROAD_RUN) \
	    flow/corner_report.tcl > $(3)_$$corner.log 2>&1 || { tail -20 $(3)_$$corner.log; exit 1; }; \
	  cat $(3)_$$corner.txt; \
	done
endef

# clock tree
cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.odb FORCE
	$(call stamp,flow/read_design.tcl flow/repair.tcl flow/cts.tcl flow/sram_clock.tcl flow/sram_pins.tcl flow/corner_report.tcl flow/endpoint_slacks.tcl constraints/func.sdc $(BUILD)/place/place.odb $(APPROVED_VIEWS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	BUILD=$(BUILD) $(TIME_STAGE) $(BUILD)/cts/time.txt $(OPENROAD_RUN) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	$(call corner_reports,$(BUILD)/cts/cts.odb,,$(BUILD)/cts/corner)
	@cat $(BUILD)/cts/time.txt

# routing
# groute stops after global routing and its repair, to judge congestion and
# timing before the long detailed route.
groute: $(BUILD)/cts/cts.odb
	@mkdir -p $(BUILD)/route
	BUILD=$(BUILD) GLOBAL_ROUTE_ONLY=1 $(GUI_RUN) $(TIME_STAGE) $(BUILD)/route/groute_time.txt $(OPENROAD_RUN) flow/route.tcl \
	  > $(BUILD)/route/groute.log 2>&1 || { tail -20 $(BUILD)/route/groute.log; exit 1; }
	@cat $(BUILD)/route/groute_summary.txt $(BUILD)/route/groute_time.txt

route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,flow/read_design.tcl flow/route.tcl flow/congestion.tcl flow/sram_pins.tcl constraints/func.sdc $(BUILD)/cts/cts.odb)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	BUILD=$(BUILD) $(GUI_RUN) $(TIME_STAGE) $(BUILD)/route/time.txt $(OPENROAD_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
	  || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@cat $(BUILD)/route/groute_summary.txt
	@grep "router violations" $(BUILD)/route/route.log
	@cat $(BUILD)/route/time.txt

# fill and extraction of the routed database
# The routed stage fills and extracts the detailed route as it came out of the
# router; its SPEF is what the ECO repairs on.
routed: $(BUILD)/routed/final.odb

$(BUILD)/routed/inputs.sha256: $(BUILD)/route/route.odb FORCE
	$(call stamp,flow/read_design.tcl flow/finish.tcl flow/corner_report.tcl flow/endpoint_slacks.tcl constraints/func.sdc $(BUILD)/route/route.odb)

$(BUILD)/routed/final.odb: $(BUILD)/routed/inputs.sha256
	BUILD=$(BUILD) ROUTED=$(BUILD)/route/route.odb FINAL=$(BUILD)/routed $(GUI_RUN) $(TIME_STAGE) $(BUILD)/routed/time.txt \
	  $(OPENROAD_RUN) flow/finish.tcl > $(BUILD)/routed/finish.log 2>&1 || { tail -20 $(BUILD)/routed/finish.log; exit 1; }
	$(call corner_reports,$(BUILD)/routed/final.odb,$(BUILD)/routed/channel_tracker,$(BUILD)/routed/corner)
	@cat $(BUILD)/routed/summary.txt $(BUILD)/routed/time.txt

# engineering change on the routed database
# eco.tcl repairs the routed database on its extracted parasitics and routes
# the changed nets again; the final stage then fills and extracts it.
eco: $(BUILD)/eco/route.odb

$(BUILD)/eco/inputs.sha256: $(BUILD)/routed/final.odb FORCE
	$(call stamp,flow/read_design.tcl flow/sram_clock.tcl flow/sram_pins.tcl flow/eco.tcl flow/endpoint_slacks.tcl constraints/func.sdc $(BUILD)/routed/final.odb \
	  $(foreach corner,slow fast,$(BUILD)/routed/channel_tracker_$(corner).spef))

$(BUILD)/eco/route.odb: $(BUILD)/eco/inputs.sha256
	BUILD=$(BUILD) ECO_IN=$(BUILD)/routed $(TIME_STAGE) $(BUILD)/eco/time.txt $(OPENROAD_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	@cat $(BUILD)/eco/eco_summary.txt $(BUILD)/eco/time.txt

# extraction of the first round
eco-routed: $(BUILD)/eco_routed/final.odb

$(BUILD)/eco_routed/inputs.sha256: $(BUILD)/eco/route.odb FORCE
	$(call stamp,flow/read_design.tcl flow/finish.tcl flow/corner_report.tcl flow/endpoint_slacks.tcl constraints/func.sdc $(BUILD)/eco/route.odb)

$(BUILD)/eco_routed/final.odb: $(BUILD)/eco_routed/inputs.sha256
	BUILD=$(BUILD) ROUTED=$(BUILD)/eco/route.odb FINAL=$(BUILD)/eco_routed $(GUI_RUN) $(TIME_STAGE) $(BUILD)/eco_routed/time.txt \
	  $(OPENROAD_RUN) flow/finish.tcl > $(BUILD)/eco_routed/finish.log 2>&1 || { tail -20 $(BUILD)/eco_routed/finish.log; exit 1; }
	$(call corner_reports,$(BUILD)/eco_routed/final.odb,$(BUILD)/eco_routed/channel_tracker,$(BUILD)/eco_routed/corner)
	$(PYTHON) flow/reroute_cost.py $(BUILD)/eco/estimate_slacks.txt $(foreach corner,slow fast,$(BUILD)/eco_routed/corner_$(corner)_slacks.txt) \
	  > $(BUILD)/eco_routed/reroute_cost.txt
	@cat $(BUILD)/eco_routed/reroute_cost.txt
	@cat $(BUILD)/eco_routed/summary.txt $(BUILD)/eco_routed/time.txt

# second round
# The first round's own reroute moved the last misses: in the run of 1af7b22
# its repair ended at +0.001 ns setup and +0.030 ns hold on its estimates, and
# the extracted result at -0.075 ns setup and -0.054 ns hold at the SRAM
# inputs. The second round repairs that extraction with a hold margin of
# 0.08 ns, which covers the swing of the first round's reroute. It also aims
# setup at +0.06 ns. In the empty-build run of 51d18a5 it began at +0.006 ns,
# found no setup miss, and its 50 hold buffers and the reroute of 592 nets left
# -0.001 ns at bin_tready. With a margin of 0.03 ns, the run of 0402844 ended
# the round's repair at +0.023 ns on its estimates, and its 199 hold buffers and
# the reroute of 702 nets left -0.000 ns at u_scheduler.job_slot_length[20].
# The margin is twice that swing.
# The round's own reroute costs slack too. In the release 1.0 flow (the
# empty-build run of f3cca58, its reroute_cost.txt) the round's repair ended
# at +0.062 ns setup and +0.080 ns hold on its estimates, and the extraction
# after its reroute read +0.010 ns and +0.051 ns: every endpoint of the
# u_scheduler.job_slot group lost 0.080 ns in its data path, on nets whose
# swapped or resized pins the repair had estimated from placement; clock
# arrivals did not move. A rebuild elsewhere ended at +0.031 ns hold. Setup
# repair therefore aims at 0.06 + 0.08 = 0.14 ns, hold repair still leaves
# 0.06 ns of setup, and the hold margin is 0.10 ns, so that both keep about
# 0.05 ns after the reroute.
eco-second: $(BUILD)/eco_second/route.odb

$(BUILD)/eco_second/inputs.sha256: $(BUILD)/eco_routed/final.odb FORCE
	$(call stamp,flow/read_design.tcl flow/sram_clock.tcl flow/sram_pins.tcl flow/eco.tcl flow/endpoint_slacks.tcl constraints/func.sdc $(BUILD)/eco_routed/final.odb \
	  $(foreach corner,slow fast,$(BUILD)/eco_routed/channel_tracker_$(corner).spef),second round hold margin 0.10 setup margin 0.14 hold setup margin 0.06)

$(BUILD)/eco_second/route.odb: $(BUILD)/eco_second/inputs.sha256
	BUILD=$(BUILD) ECO_IN=$(BUILD)/eco_routed ECO_OUT=$(BUILD)/eco_second ECO_HOLD_MARGIN=0.10 ECO_SETUP_MARGIN=0.14 ECO_HOLD_SETUP_MARGIN=0.06 $(TIME_STAGE) $(BUILD)/eco_second/time.txt \
	  $(OPENROAD_RUN) flow/eco.tcl > $(BUILD)/eco_second/eco.log 2>&1 || { tail -20 $(BUILD)/eco_second/eco.log; exit 1; }
	@cat $(BUILD)/eco_second/eco_summary.txt $(BUILD)/eco_second/time.txt

# extraction of the second round
eco-second-routed: $(BUILD)/eco_second_routed/final.odb

$(BUILD)/eco_second_routed/inputs.sha256: $(BUILD)/eco_second/route.odb FORCE
	$(call stamp,flow/read_design.tcl flow/finish.tcl flow/corner_report.tcl flow/endpoint_slacks.tcl constraints/func.sdc $(BUILD)/eco_second/route.odb)

$(BUILD)/eco_second_routed/final.odb: $(BUILD)/eco_second_routed/inputs.sha256
	BUILD=$(BUILD) ROUTED=$(BUILD)/eco_second/route.odb FINAL=$(BUILD)/eco_second_routed $(GUI_RUN) $(TIME_STAGE) \
	  $(BUILD)/eco_second_routed/time.txt $(OPENROAD_RUN) flow/finish.tcl > $(BUILD)/eco_second_routed/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_second_routed/finish.log; exit 1; }
	$(call corner_reports,$(BUILD)/eco_second_routed/final.odb,$(BUILD)/eco_second_routed/channel_tracker,$(BUILD)/eco_second_routed/corner)
	$(PYTHON) flow/reroute_cost.py $(BUILD)/eco_second/estimate_slacks.txt $(foreach corner,slow fast,$(BUILD)/eco_second_routed/corner_$(corner)_slacks.txt) \
	  > $(BUILD)/eco_second_routed/reroute_cost.txt
	@cat $(BUILD)/eco_second_routed/reroute_cost.txt
	@cat $(BUILD)/eco_second_routed/summary.txt $(BUILD)/eco_second_routed/time.txt

# hold patch at the sram inputs
eco-patch: $(BUILD)/eco_patch/route.odb

$(BUILD)/eco_patch/inputs.sha256: $(BUILD)/eco_second_routed/final.odb FORCE
	$(call stamp,flow/read_design.tcl flow/eco_patch.tcl flow/spef_opens.py constraints/func.sdc \
	  $(BUILD)/eco_second_routed/final.odb $(BUILD)/eco_second_routed/channel_tracker_fast.spef)

$(BUILD)/eco_patch/route.odb: $(BUILD)/eco_patch/inputs.sha256
	BUILD=$(BUILD) $(TIME_STAGE) $(BUILD)/eco_patch/time.txt $(OPENROAD_RUN) flow/eco_patch.tcl > $(BUILD)/eco_patch/patch.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_patch/patch.log; exit 1; }
	@cat $(BUILD)/eco_patch/patch_summary.txt $(BUILD)/eco_patch/time.txt

# fill, final database and extraction
finish: $(BUILD)/final/final.odb

$(BUILD)/final/inputs.sha256: $(BUILD)/eco_patch/route.odb FORCE
	$(call stamp,flow/read_design.tcl flow/finish.tcl flow/corner_report.tcl flow/endpoint_slacks.tcl flow/spef_opens.py constraints/func.sdc \
	  $(BUILD)/eco_patch/route.odb $(BUILD)/eco_patch/patched.txt)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha256
	BUILD=$(BUILD) ROUTED=$(BUILD)/eco_patch/route.odb FINAL=$(BUILD)/final $(GUI_RUN) $(TIME_STAGE) $(BUILD)/final/time.txt \
	  $(OPENROAD_RUN) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	$(PYTHON) flow/spef_opens.py $(BUILD)/final/channel_tracker_slow.spef --fail
	$(call corner_reports,$(BUILD)/final/final.odb,$(BUILD)/final/channel_tracker,$(BUILD)/final/corner,$(BUILD)/eco_patch/patched.txt)
	@cat $(BUILD)/final/summary.txt $(BUILD)/final/time.txt

# gds
gds: $(BUILD)/final/channel_tracker.gds

$(BUILD)/%/channel_tracker.gds: $(BUILD)/%/final.odb flow/gds.py
	$(TIME_STAGE) $(@D)/gds_time.txt $(PYTHON) flow/gds.py --def $(@D)/final.def --top channel_tracker \
	  --lyt $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef build/approved/sg13g2_approved.lef $(foreach name,$(SRAM_NAMES),$(SRAM)/lef/$(name).lef) \
	  --gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM)/gds/$(name).gds) \
	  --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# hand-off views
# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model takes the slow clock-to-output.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_DB ?= $(BUILD)/final/final.odb
VIEW_GDS ?= $(or $(CHECK_GDS),$(BUILD)/final/channel_tracker.gds)

VIEW_SCRIPTS = flow/views.tcl flow/view_abstract.py flow/view_model.py constraints/func.sdc constraints/shift.sdc

views: $(BUILD)/views/views.done

# views of the final database and GDS in folder $(1)
define build_views
	@rm -rf $(1)/views
	@mkdir -p $(1)/views
	cp $(1)/final/channel_tracker.gds $(1)/views/
	$(OPENROAD) -python -no_init -exit flow/view_abstract.py $(1)/final/final.odb $(1)/views/channel_tracker.lef \
	  > $(1)/views/abstract.log 2>&1 || { cat $(1)/views/abstract.log; exit 1; }
	BUILD=$(1) VIEW=netlist $(OPENROAD_RUN) flow/views.tcl > $(1)/views/netlist.log 2>&1 \
	  || { tail -20 $(1)/views/netlist.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  for view in drive model; do \
	    BUILD=$(1) VIEW=$$view CORNER=$$corner $(OPENROAD_RUN) flow/views.tcl > $(1)/views/$${view}_$$corner.log 2>&1 \
	      || { tail -20 $(1)/views/$${view}_$$corner.log; exit 1; }; \
	  done; \
	done
	@for lib in $(1)/views/characterize/*.raw.lib; do \
	  name=$$(basename $$lib .raw.lib); \
	  $(PYTHON) flow/view_model.py $$lib $${lib%.raw.lib}_checks.tsv $(1)/views/$$name.lib || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	  BUILD=$(1) VIEW=sdc MODE=$$mode $(OPENROAD_RUN) flow/views.tcl > $(1)/views/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(1)/views/sdc_$$mode.log; exit 1; }; \
	done
	@ls -l $(1)/views
	@touch $(1)/views/views.done
endef

$(BUILD)/views/views.done: $(BUILD)/final/final.odb $(BUILD)/final/channel_tracker.gds $(VIEW_SCRIPTS)
	$(call build_views,$(BUILD))

# view checks
# check-views-timing compares each corner's model with flat timing of the same
# ports on the final database and its SPEF. check-views-lef compares the
# abstract with the GDS.
VIEW_CHECKS = $(BUILD)/checks/views

.PHONY: check-views-timing check-views-timing-bad check-views-lef check-views-lef-bad integration-tables

# views of folder $(1) against flat timing of database $(2), work in $(3)
define check_views_timing
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  lib=$$(ls $(1)/views/channel_tracker_$${corner}_*.lib); \
	  $(PYTHON) flow/view_compare.py --corner $$corner --model $$lib \
	    --slews $(1)/views/characterize/$$(basename $$lib .lib)_slews.tsv --db $(2) \
	    --spef $(1)/final/channel_tracker_$$corner.spef --netlist $(1)/views/channel_tracker.v \
	    --work $(3)/$$corner --threads $(THREADS) || status=1; \
	done; \
	exit $$status
endef

check-views-timing: $(BUILD)/views/views.done
	$(call check_views_timing,$(BUILD),$(VIEW_DB),$(VIEW_CHECKS))

# The bad model is the slow one as write_timing_model leaves it, without the
# derates in its setup and hold arcs, which the check must find optimistic.
check-views-timing-bad: $(BUILD)/views/views.done
	@mkdir -p $(VIEW_CHECKS)
	@if $(PYTHON) flow/view_compare.py --corner slow --model $(BUILD)/views/characterize/channel_tracker_slow_1p08V_125C.raw.lib \
	    --slews $(BUILD)/views/characterize/channel_tracker_slow_1p08V_125C_slews.tsv \
	    --db $(VIEW_DB) --spef $(BUILD)/final/channel_tracker_slow.spef --netlist $(BUILD)/views/channel_tracker.v \
	    --work $(VIEW_CHECKS)/bad --threads $(THREADS) > $(VIEW_CHECKS)/bad.log 2>&1; then \
	  cat $(VIEW_CHECKS)/bad.log; echo "view_compare passed a model without derates in its check arcs"; exit 1; fi
	@grep -m1 "^bin_tvalid input setup: model optimistic by" $(VIEW_CHECKS)/bad.log
	@grep "^view_compare slow: FAIL$$" $(VIEW_CHECKS)/bad/compare.txt
	@echo "view_compare failed on the model without derates, as it must"

check-views-lef: $(BUILD)/views/views.done
	$(PYTHON) flow/view_lef_gds.py $(BUILD)/views/channel_tracker.lef $(VIEW_GDS)

# The bad abstract has bin_tvalid moved up by five tracks and apb_psel put on
# Metal5, which the check must name and fail on.
check-views-lef-bad: $(BUILD)/views/views.done
	@mkdir -p $(VIEW_CHECKS)
	@$(PYTHON) flow/view_lef_bad.py $(BUILD)/views/channel_tracker.lef $(VIEW_CHECKS)/bad.lef
	@if $(PYTHON) flow/view_lef_gds.py $(VIEW_CHECKS)/bad.lef $(VIEW_GDS) > $(VIEW_CHECKS)/lef_bad.log 2>&1; then \
	  cat $(VIEW_CHECKS)/lef_bad.log; echo "view_lef_gds passed an abstract with a moved pin and a pin on the wrong layer"; exit 1; fi
	@grep "^bin_tvalid on Metal3 at .* has no pin shape in the GDS" $(VIEW_CHECKS)/lef_bad.log
	@grep "^apb_psel on Metal5 at .* has no pin shape in the GDS" $(VIEW_CHECKS)/lef_bad.log
	@grep "^view_lef_gds: FAIL$$" $(VIEW_CHECKS)/lef_bad.log
	@echo "view_lef_gds failed on the moved pin and the pin on Metal5, as it must"

# generated tables of the integration document
# VIEW_RUN names the commit whose final database and sign-off run in
# $(BUILD)/signoff the tables are written from.
integration-tables: $(BUILD)/views/views.done
	@test -n "$(VIEW_RUN)" || { echo "name the commit of the database: make integration-tables VIEW_RUN=<commit>"; exit 1; }
	$(OPENROAD) -python -no_init -exit flow/view_tables.py --db $(BUILD)/final/final.odb --views $(BUILD)/views \
	  --signoff $(BUILD)/signoff --layout-run $(VIEW_RUN) --signoff-run "the sign-off run of $(VIEW_RUN)"

# sign-off
# signoff reads the files that its configuration names under build/, so a
# private BUILD is signed off only where build/ leads to it. Every check runs,
# and the target fails afterwards if any of them failed. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final/final.odb $(BUILD)/final/channel_tracker.gds $(BUILD)/views/views.done build/synth/channel_tracker.v
	@if [ "$$(realpath $(BUILD)/final/final.odb)" != "$$(realpath build/final/final.odb)" ]; then \
	  echo "signoff reads build/final/final.odb, which is not $(BUILD)/final/final.odb"; exit 1; fi
	@status=0; \
	$(SIGNOFF) run signoff/channel_tracker.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) --no-print-directory --keep-going $(OWN_CHECKS) \
	  CHECK_DB=$(BUILD)/final/final.odb CHECK_NETLIST=$(BUILD)/final/channel_tracker.v CHECK_GDS=$(BUILD)/final/channel_tracker.gds || status=1;) \
	exit $$status
