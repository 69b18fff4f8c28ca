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
