# RELEASE 2.0
# Release 1.2's function at a 769 ps compute clock, built anew from synthesis in release 1.2's die with
# release 1.2's pins. Its sources are the copy in build/source_2_0, and each stage has a folder of its own,
# build/<stage>_2_0.
SOURCE_2_0 = build/source_2_0
SDC_2_0 = $(SOURCE_2_0)/constraints/trsv_func.sdc
SHIFT_SDC_2_0 = $(SOURCE_2_0)/constraints/trsv_shift.sdc
PIN_DEF_2_0 = build/eco_1_2/trsv.def

# The source copy's constraints come with its design description.
$(SDC_2_0) $(SHIFT_SDC_2_0): build/source_2_0.json ;
SUFFIX_2_0 ?= _2_0

# SETTINGS
PLACE_DENSITY_2_0 ?= $(PLACE_DENSITY)
SETUP_MARGIN_2_0 ?= $(SETUP_MARGIN)
HOLD_MARGIN_2_0 ?= 3
CTS_OPTIONS_2_0 ?= $(CTS_OPTIONS)
SETTINGS_2_0 = SDC_FILE=$(SDC_2_0) PLACE_DENSITY=$(PLACE_DENSITY_2_0) SETUP_MARGIN=$(SETUP_MARGIN_2_0) \
    HOLD_MARGIN=$(HOLD_MARGIN_2_0) CTS_OPTIONS="$(CTS_OPTIONS_2_0)" ROUTER_SETTINGS=$(ROUTER_SETTINGS_2_0) FREE_TEST_MODE=1

.PHONY: synth-2-0 place-2-0 route-2-0 final-2-0

# SYNTHESIS
synth-2-0: build/synth$(SUFFIX_2_0)/trsv.v

build/synth$(SUFFIX_2_0)/inputs.sum: build/source_2_0.json FORCE
	$(call input_sum,$(RTL_FILES_2_0) $(SDC_2_0) tools/synth.tcl,$(SYNTH_VT) $(MACROS))

build/synth$(SUFFIX_2_0)/trsv.v: build/synth$(SUFFIX_2_0)/inputs.sum
	@echo "2.0 synth: running"
	@SYNTH_DIR=build/synth$(SUFFIX_2_0) RTL_FILES="$(RTL_FILES_2_0)" SDC_FILE=$(SDC_2_0) $(SYNTH) > build/synth$(SUFFIX_2_0)/log.txt 2>&1 \
	    || { tail -n 30 build/synth$(SUFFIX_2_0)/log.txt; echo "2.0 synth: failed, see build/synth$(SUFFIX_2_0)/log.txt"; exit 1; }
	@python3 flow/cell_count.py $@ > build/synth$(SUFFIX_2_0)/cell_count.txt
	@cat build/synth$(SUFFIX_2_0)/cell_count.txt

# LAYOUT STAGES
# NETLIST_2_0 is the netlist that the floorplan reads.
NETLIST_2_0 ?= build/synth$(SUFFIX_2_0)/trsv.v

# $(1) is the stage, $(2) the database or netlist it starts from, $(3) the corners, $(4) the stage's own inputs besides its
# script, $(5) its settings.
define stage_2_0
build/$(1)$(SUFFIX_2_0)/inputs.sum: $(2) $(4) FORCE
	$$(call input_sum,$(2) $$(SDC_2_0) $$(ROUTER_SETTINGS_2_0) flow/load.tcl flow/$(1).tcl $(4),$$(FLOW_VT) $(5))

build/$(1)$(SUFFIX_2_0)/trsv.odb: build/$(1)$(SUFFIX_2_0)/inputs.sum
	@echo "2.0 $(1): running"
	@STAGE_DIR=build/$(1)$(SUFFIX_2_0) STAGE_IN=$(2) CORNERS="$(3)" NETLIST=$(NETLIST_2_0) \
	    PIN_DEF=$(PIN_DEF_2_0) $$(SETTINGS_2_0) $$(PNR) flow/$(1).tcl > build/$(1)$(SUFFIX_2_0)/log.txt 2>&1 \
	    || { tail -n 30 build/$(1)$(SUFFIX_2_0)/log.txt; echo "2.0 $(1): failed, see build/$(1)$(SUFFIX_2_0)/log.txt"; exit 1; }
endef

$(eval $(call stage_2_0,floorplan,$(NETLIST_2_0),,flow/macros.tcl flow/pins_from_def.tcl flow/pdn.tcl $(PIN_DEF_2_0),$(CORE_UTILIZATION) $(CORE_ROWS)))
$(eval $(call stage_2_0,scan,build/floorplan$(SUFFIX_2_0)/trsv.odb,,,))
$(eval $(call stage_2_0,stitch,build/scan$(SUFFIX_2_0)/trsv.odb,,,$(PLACE_DENSITY_2_0)))
$(eval $(call stage_2_0,place,build/stitch$(SUFFIX_2_0)/trsv.odb,,,$(PLACE_DENSITY_2_0) $(SETUP_MARGIN_2_0)))
$(eval $(call stage_2_0,cts,build/place$(SUFFIX_2_0)/trsv.odb,slow fast,,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CTS_OPTIONS_2_0) $(SETUP_MARGIN_2_0) $(HOLD_MARGIN_2_0)))
$(eval $(call stage_2_0,route,build/cts$(SUFFIX_2_0)/trsv.odb,slow fast,flow/routed.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN_2_0) $(HOLD_MARGIN_2_0)))
$(eval $(call stage_2_0,final,build/route$(SUFFIX_2_0)/trsv.odb,slow fast,flow/routed.tcl,))

place-2-0: build/place$(SUFFIX_2_0)/trsv.odb
route-2-0: build/route$(SUFFIX_2_0)/trsv.odb
final-2-0: build/final$(SUFFIX_2_0)/trsv.odb

# SPARE CELLS AND ECO ROUNDS
# Spare gates for later metal-only fixes are spread on the routed layout as in release 1.1. Setup is then
# repaired on the extracted wires, the SLVT share is brought down, and hold is repaired last. Only the nets
# of changed cells are routed again.
ECO_SETUP_MARGIN_2_0 ?= $(ECO_SETUP_MARGIN)
ECO_HOLD_MARGIN_2_0 ?= 6

build/spares$(SUFFIX_2_0)/inputs.sum: build/final$(SUFFIX_2_0)/trsv.odb FORCE
	$(call input_sum,build/final$(SUFFIX_2_0)/trsv.odb $(SDC_2_0) $(ROUTER_SETTINGS_2_0) flow/load.tcl flow/routed.tcl flow/spares.tcl \
	    flow/spares_stage.tcl,$(FLOW_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

build/spares$(SUFFIX_2_0)/trsv.odb: build/spares$(SUFFIX_2_0)/inputs.sum
	@echo "2.0 spares: running"
	@STAGE_DIR=build/spares$(SUFFIX_2_0) STAGE_IN=build/final$(SUFFIX_2_0)/trsv.odb CORNERS="slow fast" $(SETTINGS_2_0) \
	    $(PNR) flow/spares_stage.tcl > build/spares$(SUFFIX_2_0)/log.txt 2>&1 \
	    || { tail -n 30 build/spares$(SUFFIX_2_0)/log.txt; echo "2.0 spares: failed, see build/spares$(SUFFIX_2_0)/log.txt"; exit 1; }

# $(1) is the round, $(2) the round before it, $(3) the repair.
define eco_round_2_0
build/$(1)$(SUFFIX_2_0)/inputs.sum: build/$(2)$(SUFFIX_2_0)/trsv.odb FORCE
	$$(call input_sum,build/$(2)$(SUFFIX_2_0)/trsv.odb build/$(2)$(SUFFIX_2_0)/trsv.spef $$(SDC_2_0) $$(ROUTER_SETTINGS_2_0) flow/load.tcl flow/routed.tcl \
	    flow/eco.tcl,$$(FLOW_VT) $$(SIGNAL_LAYERS) $$(CLOCK_LAYERS) $$(ECO_SETUP_MARGIN_2_0) $$(ECO_HOLD_MARGIN_2_0) \
	    $$(ECO_HOLD_OPTIONS))

build/$(1)$(SUFFIX_2_0)/trsv.odb: build/$(1)$(SUFFIX_2_0)/inputs.sum
	@echo "2.0 $(1): running"
	@STAGE_DIR=build/$(1)$(SUFFIX_2_0) STAGE_IN=build/$(2)$(SUFFIX_2_0)/trsv.odb CORNERS="slow fast" ECO_REPAIR=$(3) \
	    ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN_2_0) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN_2_0) $$(SETTINGS_2_0) \
	    $$(PNR) flow/eco.tcl > build/$(1)$(SUFFIX_2_0)/log.txt 2>&1 \
	    || { tail -n 30 build/$(1)$(SUFFIX_2_0)/log.txt; echo "2.0 $(1): failed, see build/$(1)$(SUFFIX_2_0)/log.txt"; exit 1; }

build/$(1)$(SUFFIX_2_0)/trsv.v build/$(1)$(SUFFIX_2_0)/trsv.spef build/$(1)$(SUFFIX_2_0)/trsv.def: build/$(1)$(SUFFIX_2_0)/trsv.odb
endef

build/spares$(SUFFIX_2_0)/trsv.v build/spares$(SUFFIX_2_0)/trsv.spef build/spares$(SUFFIX_2_0)/trsv.def: build/spares$(SUFFIX_2_0)/trsv.odb
$(eval $(call eco_round_2_0,setup,spares,setup))

# THRESHOLD VOLTAGES
# SLVT cells with slack to spare go back to LVT until the share is down to SLVT_SHARE_2_0 percent. On input
# port paths with less than SETUP_KEEP_2_0 ps of setup slack, hold buffers go from RVT to LVT while the
# endpoint keeps HOLD_KEEP_2_0 ps of hold slack. Sign-off read the exchange-in pins 0.2 to 0.3 ps below the
# flow's timer (r31), so the round keeps a few ps in hand.
SLVT_SHARE_2_0 ?= 32
SLVT_SWAP_SLACK_2_0 ?= 30
SETUP_KEEP_2_0 ?= 4
HOLD_KEEP_2_0 ?= 4

build/thresholds$(SUFFIX_2_0)/inputs.sum: build/setup$(SUFFIX_2_0)/trsv.odb FORCE
	$(call input_sum,build/setup$(SUFFIX_2_0)/trsv.odb build/setup$(SUFFIX_2_0)/trsv.spef $(SDC_2_0) $(ROUTER_SETTINGS_2_0) \
	    flow/load.tcl flow/routed.tcl flow/thresholds.tcl,$(FLOW_VT) $(SLVT_SHARE_2_0) $(SLVT_SWAP_SLACK_2_0) \
	    $(SETUP_KEEP_2_0) $(HOLD_KEEP_2_0))

build/thresholds$(SUFFIX_2_0)/trsv.odb: build/thresholds$(SUFFIX_2_0)/inputs.sum
	@echo "2.0 thresholds: running"
	@STAGE_DIR=build/thresholds$(SUFFIX_2_0) STAGE_IN=build/setup$(SUFFIX_2_0)/trsv.odb CORNERS="slow fast" \
	    SLVT_SHARE=$(SLVT_SHARE_2_0) SLVT_SWAP_SLACK=$(SLVT_SWAP_SLACK_2_0) SETUP_KEEP=$(SETUP_KEEP_2_0) \
	    HOLD_KEEP=$(HOLD_KEEP_2_0) $(SETTINGS_2_0) $(PNR) flow/thresholds.tcl \
	    > build/thresholds$(SUFFIX_2_0)/log.txt 2>&1 \
	    || { tail -n 30 build/thresholds$(SUFFIX_2_0)/log.txt; echo "2.0 thresholds: failed, see build/thresholds$(SUFFIX_2_0)/log.txt"; exit 1; }
	@grep '^thresholds: ' build/thresholds$(SUFFIX_2_0)/log.txt | tail -n 1

build/thresholds$(SUFFIX_2_0)/trsv.v build/thresholds$(SUFFIX_2_0)/trsv.spef: build/thresholds$(SUFFIX_2_0)/trsv.odb

$(eval $(call eco_round_2_0,hold,thresholds,hold))

# PORT PATHS
# The last round reads the routed parasitics before the constraints, so that the port registers' reference
# pin is the one sign-off chooses. The rounds before read the exchange's ready paths up to 6 ps better than
# sign-off (r35). On input port paths with less than PORT_SETUP_KEEP_2_0 ps of setup slack, cells go one
# threshold faster while every path through them keeps PORT_HOLD_KEEP_2_0 ps of hold slack.
PORT_SETUP_KEEP_2_0 ?= 4
PORT_HOLD_KEEP_2_0 ?= 4

build/ports$(SUFFIX_2_0)/inputs.sum: build/hold$(SUFFIX_2_0)/trsv.odb FORCE
	$(call input_sum,build/hold$(SUFFIX_2_0)/trsv.odb build/hold$(SUFFIX_2_0)/trsv.spef $(SDC_2_0) $(ROUTER_SETTINGS_2_0) \
	    flow/load.tcl flow/routed.tcl flow/ports.tcl,$(FLOW_VT) $(PORT_SETUP_KEEP_2_0) $(PORT_HOLD_KEEP_2_0))

build/ports$(SUFFIX_2_0)/trsv.odb: build/ports$(SUFFIX_2_0)/inputs.sum
	@echo "2.0 ports: running"
	@STAGE_DIR=build/ports$(SUFFIX_2_0) STAGE_IN=build/hold$(SUFFIX_2_0)/trsv.odb CORNERS="slow fast" \
	    SETUP_KEEP=$(PORT_SETUP_KEEP_2_0) HOLD_KEEP=$(PORT_HOLD_KEEP_2_0) $(SETTINGS_2_0) $(PNR) flow/ports.tcl \
	    > build/ports$(SUFFIX_2_0)/log.txt 2>&1 \
	    || { tail -n 30 build/ports$(SUFFIX_2_0)/log.txt; echo "2.0 ports: failed, see build/ports$(SUFFIX_2_0)/log.txt"; exit 1; }
	@grep '^ports: ' build/ports$(SUFFIX_2_0)/log.txt

build/ports$(SUFFIX_2_0)/trsv.v build/ports$(SUFFIX_2_0)/trsv.spef build/ports$(SUFFIX_2_0)/trsv.def: build/ports$(SUFFIX_2_0)/trsv.odb

.PHONY: layout-2-0

# The release's layout is the last round's.
LAYOUT_2_0 = build/ports$(SUFFIX_2_0)
layout-2-0: $(LAYOUT_2_0)/trsv.odb

# BENCH CHECK
# Release 2.0's sign-off reads release 1.2's testbench through its design description. Every file that it
# names must equal a copy made from the locked testbench, model and tests, with the ECO test patches applied.
BENCH_LOCKED = build/bench_locked
BENCH_LOCKED_SOURCES = design.json tb tests model

.PHONY: check-bench-2-0 check-bench-2-0-bad

$(BENCH_LOCKED)/copy.ok: $(shell find $(BENCH_LOCKED_SOURCES) -type f) eco/1.1/tests.patch eco/1.2/tests.patch
	rm -rf $(BENCH_LOCKED)
	mkdir -p $(BENCH_LOCKED)
	tar -cf - $(BENCH_LOCKED_SOURCES) | tar -C $(BENCH_LOCKED) -xf -
	for patch in eco/1.1/tests.patch eco/1.2/tests.patch; do \
	    patch -d $(BENCH_LOCKED) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

check-bench-2-0: build/source_2_0.json build/source_1_2.json $(BENCH_LOCKED)/copy.ok
	python3 flow/check_bench.py --design build/source_2_0.json --reference build/source_1_2.json \
	    --source build/source_1_2 --locked $(BENCH_LOCKED)

# A copy of release 1.2's source whose testbench allows a result loop of 16 cycles must fail the check.
check-bench-2-0-bad: build/source_2_0.json build/source_1_2.json $(BENCH_LOCKED)/copy.ok
	rm -rf build/bench_bad
	mkdir -p build/bench_bad
	cp -r build/source_1_2 build/bench_bad/source_1_2
	sed -i 's/RESULT_LIMIT *= *15;/RESULT_LIMIT = 16;/' build/bench_bad/source_1_2/tb/trsv_latency_pkg.sv
	! cmp -s build/source_1_2/tb/trsv_latency_pkg.sv build/bench_bad/source_1_2/tb/trsv_latency_pkg.sv
	sed 's|build/source_1_2/|build/bench_bad/source_1_2/|g' build/source_2_0.json > build/bench_bad/source_2_0.json
	sed 's|build/source_1_2/|build/bench_bad/source_1_2/|g' build/source_1_2.json > build/bench_bad/source_1_2.json
	! python3 flow/check_bench.py --design build/bench_bad/source_2_0.json --reference build/bench_bad/source_1_2.json \
	    --source build/bench_bad/source_1_2 --locked $(BENCH_LOCKED) > build/bench_bad/log.txt
	grep -q "trsv_latency_pkg.sv differs from the locked copy" build/bench_bad/log.txt
	@echo "check-bench-2-0-bad: the check failed on an edited testbench, as it must"

# X-PROPAGATION
# Every release's synthesized netlist, and the last layout's.
XPROP_NETLISTS = synth synth_1_1 synth_1_2 synth_2_0 $(LAST_STAGE)
