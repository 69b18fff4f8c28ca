GDS ?= build/final/channel_tracker.gds
BASE_LAYERS ?= runs/release_1_0_1_base_layers.txt
GDS_LAYERS_BUILD ?= build/gds_layers
GDS_LAYERS_THREADS ?= 4
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYERS = $(PYTHON) flow/gds_layers.py --lyp $(LAYER_PROPERTIES) --threads $(GDS_LAYERS_THREADS)

.PHONY: base-layers-digest check-base-layers check-base-layers-bad compare-gds compare-gds-bad

# digest of release 1.0.1
base-layers-digest:
	$(GDS_LAYERS) digest $(GDS) --out $(BASE_LAYERS)

check-base-layers:
	$(GDS_LAYERS) check $(GDS) --digest $(BASE_LAYERS)

# The bad GDS is a copy of GDS with its lowest sg13g2_nand2_1 moved by one
# site, 0.48 um in x, which changes Activ, GatPoly, Cont and pSD. The copy is
# written afresh each time, since GDS may name another file from one run to
# the next.
GDS_MOVED = $(GDS_LAYERS_BUILD)/one_cell_moved.gds

check-base-layers-bad:
	@mkdir -p $(GDS_LAYERS_BUILD)
	$(GDS_LAYERS) move-one-cell $(GDS) --out $(GDS_MOVED)
	@if $(GDS_LAYERS) check $(GDS_MOVED) --digest $(BASE_LAYERS) > $(GDS_LAYERS_BUILD)/check_bad.log 2>&1; then \
	  cat $(GDS_LAYERS_BUILD)/check_bad.log; echo "check-base-layers passed a GDS with a moved cell"; exit 1; fi
	@grep "^FAIL base layer 1/0 Activ.drawing: the shapes differ" $(GDS_LAYERS_BUILD)/check_bad.log
	@grep "^FAIL base layer 5/0 GatPoly.drawing: the shapes differ" $(GDS_LAYERS_BUILD)/check_bad.log
	@grep "^FAIL base layer 6/0 Cont.drawing: the shapes differ" $(GDS_LAYERS_BUILD)/check_bad.log
	@grep "^FAIL base layer 14/0 pSD.drawing: the shapes differ" $(GDS_LAYERS_BUILD)/check_bad.log
	@grep "^base layers of .*: FAIL$$" $(GDS_LAYERS_BUILD)/check_bad.log
	@echo "check-base-layers failed on the moved cell, as it must"

# layer table of two GDS files, for the release notes
GDS_FIRST ?= $(GDS)
GDS_TABLE ?= $(GDS_LAYERS_BUILD)/compare.txt

compare-gds:
	@test -n "$(GDS_SECOND)" || { echo "FAIL compare-gds: GDS_SECOND names no GDS to set against $(GDS_FIRST)"; exit 1; }
	@mkdir -p $(dir $(GDS_TABLE))
	$(GDS_LAYERS) compare $(GDS_FIRST) $(GDS_SECOND) --out $(GDS_TABLE)

compare-gds-bad:
	@mkdir -p $(GDS_LAYERS_BUILD)
	$(GDS_LAYERS) move-one-cell $(GDS) --out $(GDS_MOVED)
	@if $(GDS_LAYERS) compare $(GDS) $(GDS_MOVED) --out $(GDS_LAYERS_BUILD)/compare_bad.txt > $(GDS_LAYERS_BUILD)/compare_bad.log 2>&1; then \
	  cat $(GDS_LAYERS_BUILD)/compare_bad.log; echo "compare-gds passed a GDS with a moved cell"; exit 1; fi
	@grep "^FAIL base layer 1/0 Activ.drawing: " $(GDS_LAYERS_BUILD)/compare_bad.log
	@grep "^FAIL base layer 5/0 GatPoly.drawing: " $(GDS_LAYERS_BUILD)/compare_bad.log
	@grep "^FAIL base layer 6/0 Cont.drawing: " $(GDS_LAYERS_BUILD)/compare_bad.log
	@grep "^FAIL base layer 14/0 pSD.drawing: " $(GDS_LAYERS_BUILD)/compare_bad.log
	@grep "^base layers: FAIL" $(GDS_LAYERS_BUILD)/compare_bad.log
	@echo "compare-gds failed on the moved cell, as it must"
