# release 1.1: metal-only change on the spare cells of release 1.0.1
# The RTL of 1.1 is rtl/ with the patches of eco/ applied, in a copy under
# build/eco1/rtl. Every stage of 1.0.1 stays as it is.
ECO1 = build/eco1
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-rtl function-eco1

eco1-rtl: $(ECO1)/rtl/patched.txt

$(ECO1)/rtl/patched.txt: $(RTL_FILES) $(ECO1_PATCHES)
	@rm -rf $(ECO1)/rtl
	@mkdir -p $(ECO1)/rtl
	cp $(RTL_FILES) $(ECO1)/rtl/
	@for patch in $(ECO1_PATCHES); do \
	  patch --quiet --strip 1 --directory $(ECO1) --input $(CURDIR)/$$patch || exit 1; \
	  echo $$patch; \
	done > $@.new
	@mv $@.new $@

function-eco1: $(ECO1)/rtl/patched.txt
	signoff run signoff/channel_tracker_eco1.toml --only lock,design,bench,mutants,coverage --out build/ci/function_eco1

# synthesis of 1.1, which equiv compares the changed layout with
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL_FILES))

$(ECO1)/synth/inputs.sha256: $(ECO1)/rtl/patched.txt $(LIBRARY) FORCE
	$(call stamp,flow/synth.tcl $(PREFIX_ADDERS) $(ECO1_RTL_FILES) $(APPROVED_VIEWS),units 2 $(ECO1_RTL_FILES))

$(ECO1)/synth/channel_tracker.v: $(ECO1)/synth/inputs.sha256
	BUTTERFLY_UNITS=2 OUT_DIR=$(ECO1)/synth RTL_FILES="$(ECO1_RTL_FILES)" \
	  $(TOOL_ENV) $(YOSYS) -c flow/synth.tcl > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }

# base layers of the start
# The change starts only from a release 1.0.1 whose base layers are the
# released ones, since its wafers wait before the first metal.
$(ECO1)/base/checked.txt: $(BUILD)/final/channel_tracker.gds $(BASE_LAYERS) flow/gds_layers.py
	@mkdir -p $(@D)
	$(GDS_LAYERS) check $< --digest $(BASE_LAYERS) > $(@D)/check.log 2>&1 || { cat $(@D)/check.log; exit 1; }
	@cp $(@D)/check.log $@
	@tail -1 $@

# change on the spare cells
ECO1_START = $(BUILD)/final/final.odb $(foreach corner,slow fast,$(BUILD)/final/channel_tracker_$(corner).spef)

ECO1_LIBERTY = build/approved/sg13g2_approved_typ_1p20V_25C.lib

$(ECO1)/eco/inputs.sha256: $(ECO1)/base/checked.txt FORCE
	$(call stamp,flow/read_design.tcl flow/eco1.tcl flow/eco1_nets.py constraints/func.sdc $(ECO1_START) \
	  $(BUILD)/final/channel_tracker.v $(APPROVED_VIEWS))

$(ECO1)/eco/route.odb: $(ECO1)/eco/inputs.sha256
	$(PYTHON) flow/eco1_nets.py --netlist $(BUILD)/final/channel_tracker.v --liberty $(ECO1_LIBERTY) --out $(ECO1)/eco/nets.txt
	BUILD=$(BUILD) ECO_IN=$(BUILD)/final ECO_OUT=$(ECO1)/eco $(TIME_STAGE) $(ECO1)/eco/time.txt $(OPENROAD_RUN) flow/eco1.tcl \
	  > $(ECO1)/eco/eco1.log 2>&1 || { tail -20 $(ECO1)/eco/eco1.log; exit 1; }
	@cat $(ECO1)/eco/eco1.txt $(ECO1)/eco/time.txt

# fill, final database and extraction of 1.1
$(ECO1)/final/inputs.sha256: $(ECO1)/eco/route.odb FORCE
	$(call stamp,flow/read_design.tcl flow/finish.tcl flow/corner_report.tcl flow/endpoint_slacks.tcl flow/spef_opens.py \
	  flow/eco1_paths.tcl constraints/func.sdc $(ECO1)/eco/route.odb $(BUILD)/eco_patch/patched.txt)

$(ECO1)/final/final.odb: $(ECO1)/final/inputs.sha256
	BUILD=$(BUILD) ROUTED=$(ECO1)/eco/route.odb FINAL=$(ECO1)/final $(GUI_RUN) $(TIME_STAGE) $(ECO1)/final/time.txt \
	  $(OPENROAD_RUN) flow/finish.tcl > $(ECO1)/final/finish.log 2>&1 || { tail -20 $(ECO1)/final/finish.log; exit 1; }
	$(PYTHON) flow/spef_opens.py $(ECO1)/final/channel_tracker_slow.spef --fail
	$(call corner_reports,$(ECO1)/final/final.odb,$(ECO1)/final/channel_tracker,$(ECO1)/final/corner,$(BUILD)/eco_patch/patched.txt)
	@for corner in slow fast; do \
	  for release in 1.0.1 1.1; do \
	    folder=$$([ $$release = 1.1 ] && echo $(ECO1)/final || echo $(BUILD)/final); \
	    CORNER=$$corner DB=$$folder/final.odb SPEF=$$folder/channel_tracker_$$corner.spef PATHS=$(ECO1)/eco/paths.txt \
	      REPORT=$(ECO1)/final/paths_$${release}_$$corner.txt $(OPENROAD_RUN) flow/eco1_paths.tcl \
	      > $(ECO1)/final/paths_$${release}_$$corner.log 2>&1 || { tail -20 $(ECO1)/final/paths_$${release}_$$corner.log; exit 1; }; \
	  done; \
	done
	@cat $(ECO1)/final/summary.txt $(ECO1)/final/time.txt

# views of 1.1
$(ECO1)/views/views.done: $(ECO1)/final/final.odb $(ECO1)/final/channel_tracker.gds $(VIEW_SCRIPTS)
	$(call build_views,$(ECO1))

# masks
# Every layer of the two GDS files compared; a base layer that differs fails.
$(ECO1)/masks.txt: $(BUILD)/final/channel_tracker.gds $(ECO1)/final/channel_tracker.gds flow/gds_layers.py
	$(GDS_LAYERS) compare $(BUILD)/final/channel_tracker.gds $(ECO1)/final/channel_tracker.gds --out $@.new \
	  > $(ECO1)/masks.log 2>&1 || { cat $(ECO1)/masks.log; exit 1; }
	@mv $@.new $@
	@cat $@

# sign-off of 1.1
# Own checks of 1.1: the scan shift, utilization, hold buffers and pins on its
# database and netlist, the four-state simulation of its RTL, the cells of its
# netlist and GDS, and its views against flat timing and its GDS.
.PHONY: eco1 eco1-views eco1-signoff eco1-checks check-eco1-nets-bad

eco1: $(ECO1)/final/final.odb $(ECO1)/final/channel_tracker.gds

eco1-views: $(ECO1)/views/views.done

# The compare's nets are looked for in the netlist of 1.1 as well, where the
# acceptance function is no longer that of 1.0.1, so the search must fail.
check-eco1-nets-bad: $(ECO1)/final/final.odb
	@mkdir -p $(ECO1)/checks
	@if $(PYTHON) flow/eco1_nets.py --netlist $(ECO1)/final/channel_tracker.v --liberty $(ECO1_LIBERTY) \
	    --out $(ECO1)/checks/nets_bad.txt > $(ECO1)/checks/nets_bad.log 2>&1; then \
	  cat $(ECO1)/checks/nets_bad.log; echo "eco1_nets found the compare of 1.0.1 in the netlist of 1.1"; exit 1; fi
	@grep "^eco1_nets: FAIL, u_gate.accepted_1 does not take" $(ECO1)/checks/nets_bad.log
	@echo "eco1_nets failed on the netlist of 1.1, as it must"

eco1-checks: $(ECO1)/views/views.done $(ECO1)/synth/channel_tracker.v check-eco1-nets-bad
	$(MAKE) --no-print-directory --keep-going checks CHECK_DB=$(ECO1)/final/final.odb CHECK_NETLIST=$(ECO1)/final/channel_tracker.v \
	  CHECK_BUILD=$(ECO1)/checks FOUR_STATE_ROOT=$(ECO1)
	$(PYTHON) flow/check_cells.py $(ECO1)/synth/channel_tracker.v $(ECO1)/final/channel_tracker.v $(ECO1)/final/channel_tracker.gds
	$(call check_views_timing,$(ECO1),$(ECO1)/final/final.odb,$(ECO1)/checks/views)
	$(PYTHON) flow/view_lef_gds.py $(ECO1)/views/channel_tracker.lef $(ECO1)/final/channel_tracker.gds

ECO1_SIGNOFF_ARGS ?=
eco1-signoff: $(ECO1)/final/final.odb $(ECO1)/final/channel_tracker.gds $(ECO1)/views/views.done $(ECO1)/synth/channel_tracker.v \
              $(ECO1)/masks.txt build/synth/channel_tracker.v
	@status=0; \
	$(SIGNOFF) run signoff/channel_tracker_eco1.toml $(ECO1_SIGNOFF_ARGS) --out $(ECO1)/signoff || status=1; \
	$(MAKE) --no-print-directory --keep-going eco1-checks || status=1; \
	exit $$status

# picture of the change, for the run record
.PHONY: eco1-picture
eco1-picture: $(ECO1)/final/final.odb
	DB=$(ECO1)/final/final.odb PATHS=$(ECO1)/eco/paths.txt REPORT=$(ECO1)/final/change.png $(GUI_RUN) \
	  $(TOOL_ENV) $(OPENROAD) -gui -no_init -exit -threads $(THREADS) flow/eco1_picture.tcl > $(ECO1)/final/change.log 2>&1 \
	  || { tail -20 $(ECO1)/final/change.log; exit 1; }
	@grep "^picture area" $(ECO1)/final/change.log
