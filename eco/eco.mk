# RELEASE SOURCES
# rtl/, tb/, model/ and tests/ hold release 1.0 as frozen. Each later release is a copy of the sources in
# build/source_<release>, made from the release before it with the patches of eco/<release> applied in
# name order. The copy is made again whenever a source or a patch changes, and never edited by hand.
ECO_SOURCES = Makefile ci.mk design.json rtl tb model tests tools flow constraints eco
ECO_SOURCE_FILES = $(sort $(shell find $(ECO_SOURCES) -type f))

# $(1) is the release, $(2) the folder of the release before it, $(3) the patch folders up to this release,
# and $(4) the options of the design description. build/source_<release>.json is the copy's design
# description with paths from the project's root, which sign-off and the flow read. An ECO release keeps
# release 1.0's RTL file list, which its flow assumes; release 2.0 is synthesized anew and may add files.
define release_source
build/source_$(1).sum: FORCE
	$$(call input_sum,$$(ECO_SOURCE_FILES) $$(foreach folder,$(3),$$(wildcard $$(folder)/*.patch)),$(3))

build/source_$(1).json: build/source_$(1).sum $(if $(filter .,$(2)),,$(2).json)
	@echo "source $(1): copying $(2) and applying eco/$(subst _,.,$(1))"
	@rm -rf build/source_$(1)
	@mkdir -p build/source_$(1)
	@tar -C $(2) -cf - $$(ECO_SOURCES) | tar -C build/source_$(1) -xf -
	@for patch in $$(sort $$(wildcard eco/$(subst _,.,$(1))/*.patch)); do \
	    patch -d build/source_$(1) -p1 --forward --no-backup-if-mismatch --quiet < $$$$patch \
	        || { echo "source $(1): $$$$patch does not apply"; exit 1; }; \
	done
	@case $(1) in 2_*) exit 0;; esac; \
	    test "$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"])' build/source_$(1)/design.json)" \
	    = "$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"])' design.json)" \
	    || { echo "source $(1): the RTL file list differs from release 1.0's, which the flow assumes"; exit 1; }
	@python3 flow/release_design.py build/source_$(1) $(4) > $$@
endef

$(eval $(call release_source,1_1,.,eco/1.1))
$(eval $(call release_source,1_2,build/source_1_1,eco/1.1 eco/1.2))
# Release 2.0 runs release 1.2's testbench as it stands: its bench entry is taken from release 1.2's copy.
$(eval $(call release_source,2_0,build/source_1_2,eco/1.1 eco/1.2 eco/2.0,--bench-from build/source_1_2.json))
build/source_2_0.json: build/source_1_2.json

RTL_FILES_1_1 = $(addprefix build/source_1_1/,$(RTL_FILES))
RTL_FILES_1_2 = $(addprefix build/source_1_2/,$(RTL_FILES))
RTL_FILES_2_0 = $(if $(wildcard build/source_2_0.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("build/source_2_0.json"))["files"]))'))

# RELEASE TESTS
# The model checks, the unit benches and the testbench with its probes and binds, run in each copy as in
# the checkout.
.PHONY: release-tests release-tests-1.1 release-tests-1.2 release-tests-2.0

release-tests: release-tests-2.0

release-tests-1.1: build/source_1_1.json
	$(MAKE) -C build/source_1_1 model-test periphery-test bench xprop-sim-rtl

release-tests-1.2: build/source_1_2.json
	$(MAKE) -C build/source_1_2 model-test periphery-test bench xprop-sim-rtl

release-tests-2.0: build/source_2_0.json
	$(MAKE) -C build/source_2_0 model-test periphery-test bench xprop-sim-rtl
