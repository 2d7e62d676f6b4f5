SIGNOFF ?= signoff
CI_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants
# Unrouted nets, illegal macros and unconnected supplies on the routed layout, and the committed views
# against the ones just built
CI_LAYOUT_CHECKS ?= routing,macros,grid,rebuilt

.PHONY: ci ci-unit ci-layout ci-early

ci-unit: model-test fp-test periphery-test bench

ci-layout:
	$(SIGNOFF) run signoff/trsv.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_JOBS) --out build/signoff/ci_layout

ci-early:
	$(SIGNOFF) run signoff/trsv.toml --early build/place/trsv.def -j $(CI_JOBS) --out build/signoff/ci_early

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
	$(call ci_step,function,$(SIGNOFF) run signoff/trsv.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out build/signoff/ci)
	$(call ci_step,bad-inputs,$(MAKE) check-floorplan-bad check-route-bad)

	# FLOW AT FULL SIZE
	# The unit tests run beside the flow, two jobs at a time. The early check, the netlist checks and the
	# layout checks run three at a time, because the layout checks' routing check takes longest and uses
	# few cores.
	$(call ci_step,flow-and-unit,$(MAKE) -j 2 views ci-unit)
	$(call ci_step,flow-checks,$(MAKE) check-release-1.0 check-floorplan check-final check-route)
	$(call ci_step,layout-netlist-early,$(MAKE) -j 3 ci-layout ci-early equivalence scan-sim xprop-sim)
	@echo "ci: passed"

# SIGN-OFF
# The layout to GDS and the hand-off views, the project's own checks of what sign-off does not measure, and
# the whole sign-off run with the release bars. Stages whose inputs have not changed are kept, so a clean
# rebuild needs an empty build folder. At a release no item may be open, and the main figures must lie
# within 2% of runs/signoff.csv, so anything that misses fails the run; only SIGNOFF PASS is signed off.
# A change that moves those figures is recorded first by make signoff-record, in a whole run of its own.
.PHONY: signoff signoff-record own-checks

own-checks:
	$(MAKE) check-release-1.0 check-floorplan check-final check-route bench scan-sim xprop-sim equivalence

signoff:
	$(MAKE) views picture
	$(MAKE) own-checks
	$(SIGNOFF) run signoff/trsv.toml -j $(CI_JOBS) --release

signoff-record:
	$(MAKE) views picture
	$(SIGNOFF) run signoff/trsv.toml -j $(CI_JOBS) --record
