SIGNOFF ?= signoff
CI_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

# RELEASES
# Release 2.0 is the one release offered. Releases 1.0 to 1.2 are withdrawn, and their configurations
# (trsv, trsv_1_1 and trsv_1_2) stand outside CI and make signoff. Their layouts are still built, because
# release 2.0 takes release 1.2's die and pins from them.
SIGNOFF_CONFIGS ?= trsv_2_0
SIGNOFF_LATEST = $(lastword $(SIGNOFF_CONFIGS))
RELEASE_SOURCES = build/source_1_1.json build/source_1_2.json build/source_2_0.json
# Unrouted nets, illegal macros and unconnected supplies on the routed layout, and the committed views
# against the ones just built
CI_LAYOUT_CHECKS ?= routing,macros,grid,rebuilt

.PHONY: ci ci-function ci-unit ci-layout ci-early

ci-function: $(addprefix ci-function-,$(SIGNOFF_CONFIGS))

$(addprefix ci-function-,$(SIGNOFF_CONFIGS)): ci-function-%: $(RELEASE_SOURCES)
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci_$*

ci-unit: model-test fp-test periphery-test release-tests clear-reset-test start-readies-test start-readies-test-bad

# The layout checks read the latest release, whose layout the flow's last stage is.
CI_LAYOUT_CONFIG ?= $(SIGNOFF_LATEST)

ci-layout:
	$(SIGNOFF) run signoff/$(CI_LAYOUT_CONFIG).toml --only $(CI_LAYOUT_CHECKS) -j $(CI_JOBS) --out build/signoff/ci_layout

# The latest release's placement, release 2.0's.
ci-early:
	$(SIGNOFF) run signoff/$(SIGNOFF_LATEST).toml --early build/$(PLACE_CHECKED)/trsv.def -j $(CI_JOBS) --out build/signoff/ci_early

# Each step runs as its own make call and stops the run when it fails. Wall times go to build/ci/times.txt.
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); \
	$(2) || { echo "ci: $(1) failed after $$(($$(date +%s) - start)) s"; exit 1; }; \
	echo "$(1) $$(($$(date +%s) - start)) s" | tee -a build/ci/times.txt
endef

ci:
	@mkdir -p build/ci
	@: > build/ci/times.txt

	# FUNCTION
	$(call ci_step,function,$(MAKE) ci-function)
	$(call ci_step,bad-inputs,$(MAKE) check-floorplan-bad check-route-bad)

	# FLOW AT FULL SIZE
	# The unit tests run beside the flow, two jobs at a time. The early check, the netlist checks and the
	# layout checks run three at a time, because the layout checks' routing check takes longest and uses
	# few cores.
	$(call ci_step,flow-and-unit,$(MAKE) -j 2 views ci-unit)
	$(call ci_step,flow-checks,$(MAKE) check-release-1.0 check-release-1.1 check-release-1.2 check-floorplan check-final check-route \
	    check-bench-2-0 check-bench-2-0-bad fp-equivalence fp-equivalence-bad sequencer-proof sequencer-proof-bad)
	$(call ci_step,layout-netlist-early,$(MAKE) -j 3 ci-layout ci-early equivalence scan-sim xprop-sim)
	@echo "ci: passed"

# SIGN-OFF
# Release 2.0's layout to GDS and the hand-off views, the project's own checks of what sign-off does not
# measure, and one whole sign-off run of each configuration in SIGNOFF_CONFIGS with the release bars. Stages
# whose inputs have not changed are kept, so a clean rebuild needs an empty build folder. At a release no
# item may be open, and the main figures must lie within 2% of runs/signoff.csv, so anything that misses
# fails the run; only SIGNOFF PASS is signed off. A change that moves those figures is recorded first by
# make signoff-record, in a whole run of its own.
# SIGNOFF_PARALLEL runs side by side, each with SIGNOFF_JOBS jobs, share the machine's cores and memory. Two
# runs of five jobs took 38 GB at their peak on a 47 GB machine.
SIGNOFF_PARALLEL ?= 1
SIGNOFF_JOBS ?= 5

.PHONY: signoff signoff-record own-checks layouts

layouts:
	$(MAKE) views picture

own-checks:
	$(MAKE) check-release-1.0 check-release-1.1 check-release-1.2 check-floorplan check-final check-route release-tests scan-sim \
	    xprop-sim equivalence gather-proof gather-proof-bad sequencer-proof sequencer-proof-bad check-bench-2-0 \
	    check-bench-2-0-bad clear-reset-test clear-reset-test-bad start-readies-test start-readies-test-bad \
	    fp-equivalence fp-equivalence-bad

# $(1) is the configuration, $(2) the bar. Each run writes its own log, whose verdict is shown.
define signoff_release
	@mkdir -p build/signoff
	@echo "signoff $(1): running"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) > build/signoff/$(1)_$(subst -,,$(2)).txt 2>&1; \
	status=$$?; \
	tail -n 1 build/signoff/$(1)_$(subst -,,$(2)).txt; \
	exit $$status
endef

signoff-release-%: $(RELEASE_SOURCES)
	$(call signoff_release,$*,--release)

signoff-record-%: $(RELEASE_SOURCES)
	$(call signoff_release,$*,--record)

signoff:
	$(MAKE) layouts
	$(MAKE) own-checks
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-release-,$(SIGNOFF_CONFIGS))

signoff-record:
	$(MAKE) layouts
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-record-,$(SIGNOFF_CONFIGS))
