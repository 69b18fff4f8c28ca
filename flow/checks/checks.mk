CHECK_DB ?= build/place/place.odb
CHECK_NETLIST ?= build/place/channel_tracker.v
CHECK_THREADS ?= 2
CHECK_BUILD ?= build/checks
OPENROAD_PYTHON = $(OPENROAD) -python -no_init -exit

# A placed database has no signal wires yet, so the pin check leaves its
# routing out there, and judges it on every routed database.
PINS_OPTIONS ?= $(if $(filter %place.odb,$(CHECK_DB)),--unrouted)

.PHONY: checks checks-bad \
        check-four_state check-four_state-bad check-scan_shift check-scan_shift-bad \
        check-utilization check-utilization-bad check-hold_share check-hold_share-bad \
        check-pins check-pins-bad

checks: check-four_state check-scan_shift check-utilization check-hold_share check-pins
checks-bad: check-four_state-bad check-scan_shift-bad check-utilization-bad check-hold_share-bad check-pins-bad

# rtl in four states
check-four_state:
	$(PYTHON) flow/checks/four_state.py --build $(CHECK_BUILD)/four_state $(if $(FOUR_STATE_ROOT),--root $(FOUR_STATE_ROOT))

check-four_state-bad:
	@rm -rf $(CHECK_BUILD)/four_state_bad
	@mkdir -p $(CHECK_BUILD)/four_state_bad/rtl
	@cp rtl/*.sv $(CHECK_BUILD)/four_state_bad/rtl/
	@patch -s -p1 -d $(CHECK_BUILD)/four_state_bad < tests/checks/four_state_no_reset.patch
	@if $(PYTHON) flow/checks/four_state.py --root $(CHECK_BUILD)/four_state_bad --build $(CHECK_BUILD)/four_state_bad \
	    > $(CHECK_BUILD)/four_state_bad.log 2>&1; then \
	  cat $(CHECK_BUILD)/four_state_bad.log; echo "four_state passed the RTL with a reset removed"; exit 1; fi
	@grep -m1 "llr_tvalid is x" $(CHECK_BUILD)/four_state_bad.log
	@grep "^four_state: FAIL$$" $(CHECK_BUILD)/four_state_bad.log
	@echo "four_state failed on the removed reset, as it must"

# scan shift on the netlist
check-scan_shift:
	$(PYTHON) flow/checks/scan_shift.py $(CHECK_NETLIST) --build $(CHECK_BUILD)/scan_shift --threads $(CHECK_THREADS)

check-scan_shift-bad:
	@mkdir -p $(CHECK_BUILD)/scan_shift_bad
	@$(PYTHON) tests/checks/scan_shift_bad.py $(CHECK_NETLIST) $(CHECK_BUILD)/scan_shift_bad/broken.v
	@if $(PYTHON) flow/checks/scan_shift.py $(CHECK_BUILD)/scan_shift_bad/broken.v --build $(CHECK_BUILD)/scan_shift_bad \
	    --threads $(CHECK_THREADS) > $(CHECK_BUILD)/scan_shift_bad.log 2>&1; then \
	  cat $(CHECK_BUILD)/scan_shift_bad.log; echo "scan_shift passed a netlist with a broken chain"; exit 1; fi
	@grep "chain 3 starts at the constant" $(CHECK_BUILD)/scan_shift_bad.log
	@grep "chain 3 lost" $(CHECK_BUILD)/scan_shift_bad.log
	@echo "scan_shift failed on the broken chain, as it must"

# utilization
check-utilization:
	$(OPENROAD_PYTHON) flow/checks/utilization.py $(CHECK_DB)

check-utilization-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@$(OPENROAD_PYTHON) tests/checks/utilization_bad.py $(CHECK_DB) $(CHECK_BUILD)/bad/utilization.odb \
	  > $(CHECK_BUILD)/bad/utilization_make.log 2>&1 || { cat $(CHECK_BUILD)/bad/utilization_make.log; exit 1; }
	@if $(OPENROAD_PYTHON) flow/checks/utilization.py $(CHECK_BUILD)/bad/utilization.odb > $(CHECK_BUILD)/bad/utilization.log 2>&1; then \
	  cat $(CHECK_BUILD)/bad/utilization.log; echo "utilization passed a database with half its cells removed"; exit 1; fi
	@grep "^utilization .*%, target" $(CHECK_BUILD)/bad/utilization.log
	@grep "^utilization: FAIL$$" $(CHECK_BUILD)/bad/utilization.log
	@echo "utilization failed on the removed cells, as it must"

# hold buffers
check-hold_share:
	$(OPENROAD_PYTHON) flow/checks/hold_share.py $(CHECK_DB)

check-hold_share-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@$(OPENROAD_PYTHON) tests/checks/hold_share_bad.py $(CHECK_DB) $(CHECK_BUILD)/bad/hold_share.odb \
	  > $(CHECK_BUILD)/bad/hold_share_make.log 2>&1 || { cat $(CHECK_BUILD)/bad/hold_share_make.log; exit 1; }
	@if $(OPENROAD_PYTHON) flow/checks/hold_share.py $(CHECK_BUILD)/bad/hold_share.odb > $(CHECK_BUILD)/bad/hold_share.log 2>&1; then \
	  cat $(CHECK_BUILD)/bad/hold_share.log; echo "hold_share passed a database with added hold buffers"; exit 1; fi
	@grep "^hold buffer share" $(CHECK_BUILD)/bad/hold_share.log
	@grep "^hold_share: FAIL$$" $(CHECK_BUILD)/bad/hold_share.log
	@echo "hold_share failed on the added hold buffers, as it must"

# pins and routing layers
check-pins:
	$(OPENROAD_PYTHON) flow/checks/pins.py $(CHECK_DB) $(PINS_OPTIONS)

check-pins-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@$(OPENROAD_PYTHON) tests/checks/pins_bad.py $(CHECK_DB) $(CHECK_BUILD)/bad/pins.odb \
	  > $(CHECK_BUILD)/bad/pins_make.log 2>&1 || { cat $(CHECK_BUILD)/bad/pins_make.log; exit 1; }
	@if $(OPENROAD_PYTHON) flow/checks/pins.py $(CHECK_BUILD)/bad/pins.odb > $(CHECK_BUILD)/bad/pins.log 2>&1; then \
	  cat $(CHECK_BUILD)/bad/pins.log; echo "pins passed a database with a misplaced pin and a TopMetal1 wire"; exit 1; fi
	@grep "bin_tvalid is on north, planned west" $(CHECK_BUILD)/bad/pins.log
	@grep "bin_tvalid is routed on TopMetal1" $(CHECK_BUILD)/bad/pins.log
	@echo "pins failed on the misplaced pin and the TopMetal1 wire, as it must"
