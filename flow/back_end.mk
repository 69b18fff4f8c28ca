BUILD ?= build
SIGNOFF ?= signoff
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TIME_STAGE = /usr/bin/time -f "%e s, %M kB" -o

# make targets of the project's own checks, run by the signoff target
OWN_CHECKS ?=

.PHONY: cts route finish gds signoff

cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.odb FORCE
	$(call stamp,flow/cts.tcl constraints/func.sdc $(BUILD)/place/place.odb $(APPROVED_VIEWS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	BUILD=$(BUILD) $(TIME_STAGE) $(BUILD)/cts/time.txt $(OPENROAD_RUN) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	@cat $(BUILD)/cts/summary.txt $(BUILD)/cts/time.txt

route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,flow/route.tcl constraints/func.sdc $(BUILD)/cts/cts.odb)

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	BUILD=$(BUILD) $(TIME_STAGE) $(BUILD)/route/time.txt $(OPENROAD_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
	  || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@grep "router violations" $(BUILD)/route/route.log
	@cat $(BUILD)/route/groute_summary.txt $(BUILD)/route/time.txt

finish: $(BUILD)/final/final.odb

$(BUILD)/final/inputs.sha256: $(BUILD)/route/route.odb FORCE
	$(call stamp,flow/finish.tcl constraints/func.sdc $(BUILD)/route/route.odb)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha256
	BUILD=$(BUILD) $(TIME_STAGE) $(BUILD)/final/time.txt $(OPENROAD_RUN) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	@cat $(BUILD)/final/summary.txt $(BUILD)/final/time.txt

gds: $(BUILD)/final/channel_tracker.gds

$(BUILD)/final/channel_tracker.gds: $(BUILD)/final/final.odb flow/gds.py
	$(TIME_STAGE) $(BUILD)/final/gds_time.txt $(PYTHON) flow/gds.py --def $(BUILD)/final/final.def --top channel_tracker \
	  --lyt $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef build/approved/sg13g2_approved.lef $(foreach name,$(SRAM_NAMES),$(SRAM)/lef/$(name).lef) \
	  --gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM)/gds/$(name).gds) \
	  --out $@ > $(BUILD)/final/gds.log 2>&1 || { cat $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

# Every check runs, and the target fails afterwards if any of them failed.
signoff: $(BUILD)/final/final.odb $(BUILD)/final/channel_tracker.gds build/synth/channel_tracker.v
	@status=0; \
	$(SIGNOFF) run signoff/channel_tracker.toml --out $(BUILD)/signoff || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) --no-print-directory --keep-going $(OWN_CHECKS) || status=1;) \
	exit $$status
