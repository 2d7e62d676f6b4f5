# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_VT ?= L R SL
CORE_UTILIZATION ?= 62
CORE_ROWS ?= 604
PLACE_DENSITY ?= 0.65
SIGNAL_LAYERS ?= M2-M7
CLOCK_LAYERS ?= M4-M7
SETUP_MARGIN ?= 0
ECO_SETUP_MARGIN ?= 30
HOLD_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 12
SDC_FILE ?= constraints/trsv_func.sdc
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
NETLIST ?= build/synth/trsv.v
LAST_STAGE ?= ports_2_0

export PLATFORM_DIR FLOW_VT MACROS SDC_FILE RTL_FILES CORE_UTILIZATION CORE_ROWS PLACE_DENSITY NETLIST
export SIGNAL_LAYERS CLOCK_LAYERS CTS_OPTIONS SETUP_MARGIN ECO_SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN ECO_HOLD_OPTIONS

# Each stage keeps a sum of its inputs' contents and settings in inputs.sum, rewritten only when that
# changes, so a stage runs again only when an input's content does.
define input_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage reads the slow corner, or the corners that its third argument names.
define run_stage
	@echo "$(1): running"
	@STAGE_DIR=build/$(1) STAGE_IN=$(2) CORNERS="$(3)" $(PNR) flow/$(1).tcl > build/$(1)/log.txt 2>&1 \
	    || { tail -n 30 build/$(1)/log.txt; echo "$(1): failed, see build/$(1)/log.txt"; exit 1; }
endef

.PHONY: synth floorplan scan stitch place cts route final eco views picture check-floorplan check-final check-floorplan-bad FORCE

FORCE:

# SYNTHESIS
# build/synth holds release 1.0, from which the layout is built, and build/synth_1_1 and build/synth_1_2
# the later releases, from their source copies.
synth: build/synth/trsv.v build/synth_1_1/trsv.v build/synth_1_2/trsv.v

define synthesize
	@echo "$(1): running"
	@SYNTH_DIR=build/$(1) RTL_FILES="$(2)" $(SYNTH) > build/$(1)/log.txt 2>&1 \
	    || { tail -n 30 build/$(1)/log.txt; echo "$(1): failed, see build/$(1)/log.txt"; exit 1; }
	@python3 flow/cell_count.py build/$(1)/trsv.v > build/$(1)/cell_count.txt
	@cat build/$(1)/cell_count.txt
endef

build/synth/inputs.sum: FORCE
	$(call input_sum,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VT) $(MACROS))

build/synth/trsv.v: build/synth/inputs.sum
	$(call synthesize,synth,$(RTL_FILES))

build/synth_1_1/inputs.sum: build/source_1_1.json FORCE
	$(call input_sum,$(RTL_FILES_1_1) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VT) $(MACROS))

build/synth_1_1/trsv.v: build/synth_1_1/inputs.sum
	$(call synthesize,synth_1_1,$(RTL_FILES_1_1))

build/synth_1_2/inputs.sum: build/source_1_2.json FORCE
	$(call input_sum,$(RTL_FILES_1_2) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VT) $(MACROS))

build/synth_1_2/trsv.v: build/synth_1_2/inputs.sum
	$(call synthesize,synth_1_2,$(RTL_FILES_1_2))

# FLOORPLAN
floorplan: build/floorplan/trsv.odb

build/floorplan/inputs.sum: $(NETLIST) FORCE
	$(call input_sum,$(NETLIST) $(SDC_FILE) flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl,\
	    $(FLOW_VT) $(CORE_UTILIZATION) $(CORE_ROWS))

build/floorplan/trsv.odb: build/floorplan/inputs.sum
	$(call run_stage,floorplan,)

# SCAN SWAP
scan: build/scan/trsv.odb

build/scan/inputs.sum: build/floorplan/trsv.odb FORCE
	$(call input_sum,build/floorplan/trsv.odb $(SDC_FILE) flow/load.tcl flow/scan.tcl,$(FLOW_VT))

build/scan/trsv.odb: build/scan/inputs.sum
	$(call run_stage,scan,build/floorplan/trsv.odb)

# FIRST PLACEMENT AND SCAN STITCH
stitch: build/stitch/trsv.odb

build/stitch/inputs.sum: build/scan/trsv.odb FORCE
	$(call input_sum,build/scan/trsv.odb $(SDC_FILE) flow/load.tcl flow/stitch.tcl,$(FLOW_VT) $(PLACE_DENSITY))

build/stitch/trsv.odb: build/stitch/inputs.sum
	$(call run_stage,stitch,build/scan/trsv.odb)

# PLACEMENT
place: build/place/trsv.odb

build/place/inputs.sum: build/stitch/trsv.odb FORCE
	$(call input_sum,build/stitch/trsv.odb $(SDC_FILE) flow/load.tcl flow/place.tcl,$(FLOW_VT) $(PLACE_DENSITY))

build/place/trsv.odb: build/place/inputs.sum
	$(call run_stage,place,build/stitch/trsv.odb)

# CLOCK TREE
cts: build/cts/trsv.odb

build/cts/inputs.sum: build/place/trsv.odb FORCE
	$(call input_sum,build/place/trsv.odb $(SDC_FILE) flow/load.tcl flow/cts.tcl,\
	    $(FLOW_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CTS_OPTIONS) $(SETUP_MARGIN) $(HOLD_MARGIN))

build/cts/trsv.odb: build/cts/inputs.sum
	$(call run_stage,cts,build/place/trsv.odb,slow fast)

# ROUTING
route: build/route/trsv.odb

build/route/inputs.sum: build/cts/trsv.odb FORCE
	$(call input_sum,build/cts/trsv.odb $(SDC_FILE) flow/load.tcl flow/routed.tcl flow/route.tcl,\
	    $(FLOW_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN))

build/route/trsv.odb: build/route/inputs.sum
	$(call run_stage,route,build/cts/trsv.odb,slow fast)

# FILL, FINAL VIEWS AND PARASITICS
final: build/final/trsv.odb

build/final/inputs.sum: build/route/trsv.odb FORCE
	$(call input_sum,build/route/trsv.odb $(SDC_FILE) flow/load.tcl flow/routed.tcl flow/final.tcl,$(FLOW_VT))

build/final/trsv.odb: build/final/inputs.sum
	$(call run_stage,final,build/route/trsv.odb,slow fast)

build/final/trsv.v build/final/trsv.spef: build/final/trsv.odb

# HOLD ECO ON THE ROUTED DATABASE
eco: build/eco/trsv.odb

build/eco/inputs.sum: build/final/trsv.odb FORCE
	$(call input_sum,build/final/trsv.odb build/final/trsv.spef $(SDC_FILE) flow/load.tcl flow/routed.tcl flow/eco.tcl,\
	    $(FLOW_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS))

build/eco/trsv.odb: build/eco/inputs.sum
	$(call run_stage,eco,build/final/trsv.odb,slow fast)

build/eco/trsv.v build/eco/trsv.spef: build/eco/trsv.odb

# RELEASE 1.0
# The layout that release 1.1 starts from must be release 1.0's, byte for byte.
.PHONY: check-release-1.0

check-release-1.0: build/eco/trsv.odb
	sha256sum --check release/1.0/layout.sha256

# FUNCTIONAL ECO OF RELEASE 1.1
# The patch is derived from the two synthesized netlists and applied to release 1.0's routed layout, with
# every released cell in place. Spare cells are spread in the same stage.
ECO_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

build/eco_1_1/inputs.sum: build/synth/trsv.v build/synth_1_1/trsv.v build/eco/trsv.odb FORCE
	$(call input_sum,build/synth/trsv.v build/synth_1_1/trsv.v build/eco/trsv.odb build/eco/trsv.v build/eco/trsv.spef \
	    build/stitch/scan_chains.txt $(SDC_FILE) flow/netlist.py flow/eco_patch.py flow/load.tcl flow/routed.tcl \
	    flow/functional_eco.tcl flow/spares.tcl,$(FLOW_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ECO_SETUP_MARGIN))

build/eco_1_1/patch.txt: build/eco_1_1/inputs.sum
	python3 flow/eco_patch.py --old build/synth/trsv.v --new build/synth_1_1/trsv.v --routed build/eco/trsv.v \
	    --lef $(ECO_LEF) --liberty $(call slow_liberty,$(FLOW_VT)) --patch $@ --report build/eco_1_1/patch_report.txt

build/eco_1_1/trsv.odb: build/eco_1_1/patch.txt
	@echo "eco_1_1: running"
	@STAGE_DIR=build/eco_1_1 STAGE_IN=build/eco/trsv.odb CORNERS="slow fast" ECO_PATCH=build/eco_1_1/patch.txt \
	    ECO_CHAINS_IN=build/stitch/scan_chains.txt $(PNR) flow/functional_eco.tcl > build/eco_1_1/log.txt 2>&1 \
	    || { tail -n 30 build/eco_1_1/log.txt; echo "eco_1_1: failed, see build/eco_1_1/log.txt"; exit 1; }

build/eco_1_1/trsv.v build/eco_1_1/trsv.spef build/eco_1_1/scan_chains.txt: build/eco_1_1/trsv.odb

# Setup, then hold, repaired on the extracted wires of the patched layout. Only the cells that the ECO added
# may be sized, and release 1.0's cells stay where they are.
# $(1) is the stage, $(2) the stage before it, $(3) the repair.
define eco_repair_stage
build/$(1)/inputs.sum: build/$(2)/trsv.odb FORCE
	$$(call input_sum,build/$(2)/trsv.odb build/$(2)/trsv.spef build/$(2)/new_cells.txt $$(SDC_FILE) flow/load.tcl \
	    flow/routed.tcl flow/eco.tcl,$$(FLOW_VT) $$(SIGNAL_LAYERS) $$(CLOCK_LAYERS) $$(ECO_SETUP_MARGIN) \
	    $$(ECO_HOLD_MARGIN) $$(ECO_HOLD_OPTIONS))

build/$(1)/trsv.odb: build/$(1)/inputs.sum
	@echo "$(1): running"
	@STAGE_DIR=build/$(1) STAGE_IN=build/$(2)/trsv.odb CORNERS="slow fast" ECO_REPAIR=$(3) \
	    ECO_NEW_CELLS=build/$(2)/new_cells.txt $$(PNR) flow/eco.tcl > build/$(1)/log.txt 2>&1 \
	    || { tail -n 30 build/$(1)/log.txt; echo "$(1): failed, see build/$(1)/log.txt"; exit 1; }

build/$(1)/trsv.v build/$(1)/trsv.spef build/$(1)/new_cells.txt: build/$(1)/trsv.odb
endef

build/eco_1_1/new_cells.txt: build/eco_1_1/trsv.odb
$(eval $(call eco_repair_stage,setup_1_1,eco_1_1,setup))
$(eval $(call eco_repair_stage,hold_1_1,setup_1_1,hold))

# RELEASE 1.1
# The layout that release 1.2 starts from must be release 1.1's, byte for byte.
.PHONY: check-release-1.1

check-release-1.1: build/hold_1_1/trsv.odb
	sha256sum --check release/1.1/layout.sha256

# The scan chains of a stage. Release 1.2 rewires spare cells alone, so its chains are those of release 1.1,
# and release 2.0 is stitched anew.
scan_chains_of = $(if $(filter %_2_0,$(1)),build/stitch_2_0/scan_chains.txt,$(if $(filter %_1_1 %_1_2,$(1)),build/eco_1_1/scan_chains.txt,build/stitch/scan_chains.txt))
SCAN_CHAINS_BUILT = $(call scan_chains_of,$(LAST_STAGE))

# HAND-OFF VIEWS
# LEF abstract, Liberty at SS and FF, constraints of both modes, scan chains, netlist, parasitics and GDS. The
# sessions write into build/views/session, and the released views are made from what they wrote. The views of
# releases 1.1 and 1.2 are built the same way from their own layouts, into build/views_1_1 and build/views_1_2,
# and kept in release/1.1/views and release/1.2/views.
VIEW_DIR ?= build/views
VIEW_STAGE ?= $(LAST_STAGE)
VIEW_CONSTRAINTS = $(if $(filter %_2_0,$(VIEW_STAGE)),build/source_2_0/constraints,constraints)
RELEASED_VIEWS = trsv.lef trsv_slow.lib trsv_fast.lib trsv_func.sdc trsv_shift.sdc scan_chains.txt
VIEWS = $(addprefix $(VIEW_DIR)/,$(RELEASED_VIEWS)) $(VIEW_DIR)/trsv.v $(VIEW_DIR)/trsv.spef $(VIEW_DIR)/trsv.gds
VIEW_SESSION = $(VIEW_DIR)/session

views: $(VIEWS)

$(VIEW_DIR)/inputs.sum: build/$(VIEW_STAGE)/trsv.odb FORCE
	$(call input_sum,build/$(VIEW_STAGE)/trsv.odb build/$(VIEW_STAGE)/trsv.spef $(call scan_chains_of,$(VIEW_STAGE)) \
	    $(VIEW_CONSTRAINTS)/trsv_func.sdc $(VIEW_CONSTRAINTS)/trsv_shift.sdc flow/load.tcl flow/views.tcl,$(FLOW_VT) $(MACROS) \
	    $(if $(VIEW_CONSTRAINTS_FIRST),constraints first))

$(VIEW_SESSION)/%_constraints.sdc: $(VIEW_CONSTRAINTS)/trsv_%.sdc $(VIEW_DIR)/inputs.sum
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# One session a mode and corner: $(1) is the mode, $(2) the corner.
define view_session
	@echo "views: $(1) mode, $(2) corner"
	@STAGE_DIR=$(VIEW_SESSION) STAGE_IN=build/$(VIEW_STAGE)/trsv.odb CORNERS=$(2) VIEW_MODE=$(1) \
	    VIEW_CONSTRAINTS_FIRST=$(VIEW_CONSTRAINTS_FIRST) \
	    VIEW_SDC=$(VIEW_SESSION)/$(1)_constraints.sdc VIEW_SPEF=build/$(VIEW_STAGE)/trsv.spef \
	    $(PNR) flow/views.tcl > $(VIEW_SESSION)/log_$(1)_$(2).txt 2>&1 \
	    || { tail -n 30 $(VIEW_SESSION)/log_$(1)_$(2).txt; exit 1; }
	@grep '^views: ' $(VIEW_SESSION)/log_$(1)_$(2).txt
endef

$(VIEW_SESSION)/trsv_%.lib: $(VIEW_DIR)/inputs.sum $(VIEW_SESSION)/func_constraints.sdc
	$(call view_session,func,$*)

# The abstract and the functional SDC come from the slow session. The empty recipe has make look at them
# again once that session has run.
$(VIEW_SESSION)/trsv.lef $(VIEW_SESSION)/trsv_func.sdc: $(VIEW_SESSION)/trsv_slow.lib ;

$(VIEW_SESSION)/trsv_shift.sdc: $(VIEW_DIR)/inputs.sum $(VIEW_SESSION)/shift_constraints.sdc
	$(call view_session,shift,slow)

# RELEASED VIEWS
# Each opens with a line that names its generator, in place of the tool's own header line. The committed
# copies in views/ must equal these, which sign-off holds them to.
view_note = Generated by make views from build/$(VIEW_STAGE)/trsv.odb. Do not edit.

$(VIEW_DIR)/trsv.lef $(VIEW_DIR)/trsv_func.sdc $(VIEW_DIR)/trsv_shift.sdc: $(VIEW_DIR)/%: $(VIEW_SESSION)/%
	{ echo '# $(view_note)'; grep -v 'generated-by:' $<; } > $@

$(VIEW_DIR)/trsv_slow.lib $(VIEW_DIR)/trsv_fast.lib: $(VIEW_DIR)/%: $(VIEW_SESSION)/%
	{ echo '/* $(view_note) */'; grep -v 'generated-by:' $<; } > $@

$(VIEW_DIR)/scan_chains.txt: $(VIEW_DIR)/inputs.sum
	{ echo '# $(view_note)'; cat $(call scan_chains_of,$(VIEW_STAGE)); } > $@

$(VIEW_DIR)/trsv.v $(VIEW_DIR)/trsv.spef: $(VIEW_DIR)/%: $(VIEW_DIR)/inputs.sum
	cp build/$(VIEW_STAGE)/$* $@

.PHONY: release-views

release-views: $(addprefix $(VIEW_DIR)/,$(RELEASED_VIEWS))
	@mkdir -p views
	cp $^ views/

.PHONY: views-1-1 views-1-2

views-1-1:
	$(MAKE) $(addprefix build/views_1_1/,$(RELEASED_VIEWS)) VIEW_STAGE=hold_1_1 VIEW_DIR=build/views_1_1 VIEW_CONSTRAINTS_FIRST=1

views-1-2:
	$(MAKE) $(addprefix build/views_1_2/,$(RELEASED_VIEWS)) VIEW_STAGE=eco_1_2 VIEW_DIR=build/views_1_2 VIEW_CONSTRAINTS_FIRST=1

# The layer map and cell LEFs come from the platform; the macros have no GDS and stay empty.
# $(1) is the stage whose DEF is streamed, $(2) the GDS file.
define stream_gds
	@mkdir -p $(dir $(2))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output build/$(1)/trsv.lyt --reference-dir build/$(1) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach tag,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=trsv -rd in_def=build/$(1)/trsv.def \
	    -rd in_files="$(foreach tag,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=build/$(1)/trsv.lyt -rd out_file=$(2) \
	    -r $(FLOW_HOME)/util/def2stream.py > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

$(VIEW_DIR)/trsv.gds: $(VIEW_DIR)/inputs.sum
	$(call stream_gds,$(VIEW_STAGE),$@)

# EARLIER RELEASES
# Each earlier release keeps its own GDS, which its sign-off configuration reads.
.PHONY: release-gds

release-gds: build/release_1_0/trsv.gds build/release_1_1/trsv.gds build/release_1_2/trsv.gds

build/release_1_0/trsv.gds: build/eco/trsv.odb
	$(call stream_gds,eco,$@)

build/release_1_1/trsv.gds: build/hold_1_1/trsv.odb
	$(call stream_gds,hold_1_1,$@)

build/release_1_2/trsv.gds: build/eco_1_2/trsv.odb
	$(call stream_gds,eco_1_2,$@)

# PICTURE
# The layout, and the map of the spare cells and the ECO's own cells.
picture: build/views/trsv.png build/views/spare_map.png

# Spare cells in the first highlight colour.
SPARE_MAP_HIGHLIGHT = 0 spare_*

build/views/spare_map.png: build/views/inputs.sum flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(LAST_STAGE)/trsv.def PICTURE_LAYERS= \
	    PICTURE_HIGHLIGHT="$(SPARE_MAP_HIGHLIGHT)" PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > build/views/spare_map_log.txt 2>&1

build/views/trsv.png: build/views/inputs.sum
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(LAST_STAGE)/trsv.def PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > build/views/picture_log.txt 2>&1

# FLOORPLAN AND SCAN CHECK
# The latest release's placement, release 2.0's.
PLACE_CHECKED ?= place_2_0

check-floorplan: build/$(PLACE_CHECKED)/trsv.odb
	CHECK_DEF=build/$(PLACE_CHECKED)/trsv.def SCAN_CHAINS=$(call scan_chains_of,$(PLACE_CHECKED)) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

# Release 2.0's repair rebuilds logic, so its routed layout no longer tells the synthesized cells from the
# added ones, and its starting utilization is judged on the placement alone.
check-final: build/$(LAST_STAGE)/trsv.odb
	CHECK_DEF=build/$(LAST_STAGE)/trsv.def SCAN_CHAINS=$(SCAN_CHAINS_BUILT) JUDGE_START=$(if $(filter %_2_0,$(LAST_STAGE)),0,1) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

# A macro turned R90 must fail the check.
check-floorplan-bad:
	@mkdir -p build/flow
	@! CHECK_DEF=tests/cases/floorplan_macro_r90.def SCAN_CHAINS=/dev/null \
	    openroad -no_splash -exit flow/check_floorplan.tcl > build/flow/check_bad.txt 2>&1
	@grep -q "macro orientation R0 or MY: FAIL" build/flow/check_bad.txt
	@echo "check-floorplan-bad: the check failed on a macro turned R90, as it must"

# ROUTE CHECK
# Router DRC and the slack tables of the last routed stage. A figure that misses fails unless the pending
# list, tb/pending, lists its key.
ROUTE_CHECK_DRC_1 = --drc build/route/drc.rpt $(if $(filter eco %_1_1 %_1_2,$(LAST_STAGE)),--drc build/eco/drc.rpt) \
    $(if $(filter %_1_1 %_1_2,$(LAST_STAGE)),--drc build/eco_1_1/drc.rpt --drc build/setup_1_1/drc.rpt --drc build/hold_1_1/drc.rpt) \
    $(if $(filter %_1_2,$(LAST_STAGE)),--drc build/eco_1_2/drc.rpt)
ROUTE_CHECK_DRC_2_0 = $(foreach stage,route spares setup hold,--drc build/$(stage)_2_0/drc.rpt)
ROUTE_CHECK_DRC = $(if $(filter %_2_0,$(LAST_STAGE)),$(ROUTE_CHECK_DRC_2_0),$(ROUTE_CHECK_DRC_1))

.PHONY: check-route check-route-bad

check-route: build/$(LAST_STAGE)/trsv.odb
	python3 flow/check_route.py $(ROUTE_CHECK_DRC) --summary build/$(LAST_STAGE)/summary.txt --pending tb/pending

# A short left by the router and a negative setup slack must each fail the check, and pass once listed.
check-route-bad:
	@mkdir -p build/flow
	@! python3 flow/check_route.py --drc tests/cases/route_drc_short.rpt --summary tests/cases/route_summary_negative.txt \
	    --pending /dev/null > build/flow/check_route_bad.txt
	@grep -q "route_drc/cases is not listed" build/flow/check_route_bad.txt
	@grep -q "trsv:slack:setup/func/SS is not listed" build/flow/check_route_bad.txt
	@python3 flow/check_route.py --drc tests/cases/route_drc_short.rpt --summary tests/cases/route_summary_negative.txt \
	    --pending tests/cases/route_pending.txt > build/flow/check_route_listed.txt
	@echo "check-route-bad: the check failed on a router short and a negative slack, as it must"

# VIEW READING
# The committed views read as the top level reads them: the abstract and each Liberty model around one
# instance of the block, and each mode's constraints on the routed netlist with its parasitics. A session
# that stops, or a warning once the views are being read other than those of VIEW_READ_IGNORED, fails the
# target.
VIEW_READ_DIR = build/views/read
VIEW_READS = model_slow model_fast constraints_slow_func constraints_fast_func constraints_slow_shift constraints_fast_shift

.PHONY: read-views

read-views: $(foreach read,$(VIEW_READS),$(VIEW_READ_DIR)/$(read).txt)
	@cat $^ | grep '^read-views: '

$(VIEW_READ_DIR)/%.txt: build/$(LAST_STAGE)/trsv.v build/$(LAST_STAGE)/trsv.spef tests/cases/views_top.v flow/read_views.tcl \
        $(addprefix views/,$(RELEASED_VIEWS))
	@mkdir -p $(@D)
	@echo "read-views: $*"
	@set -- $(subst _, ,$*); VIEW_READ=$$1 CORNERS=$$2 VIEW_MODE=$$3 \
	    READ_NETLIST=build/$(LAST_STAGE)/trsv.v READ_SPEF=build/$(LAST_STAGE)/trsv.spef \
	    $(PNR) flow/read_views.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@! sed -n '/^read-views: reading/,$$p' $@.log | grep -E '^\[(ERROR|WARNING) ' | grep -v -E '$(VIEW_READ_IGNORED)'
	@sed -n 's/^Warning: There \(are\|is\) /read-views: $* check_setup finds /p' $@.log >> $@.log
	@mv $@.log $@

# METAL-ONLY ECO OF RELEASE 1.2
# Release 1.2 changes the register block alone. The patch is derived from the synthesized netlists of
# releases 1.1 and 1.2 and maps onto release 1.1's spare cells, so every cell of release 1.1, fill included,
# stays as it is and only nets are routed again. The start is release 1.1's layout as the flow rebuilds it,
# and it is held to release 1.1's sums before the patch is derived, so a start that differs stops the build.
.PHONY: eco-1-2 eco-1-2-bad

ECO_1_2_START = build/hold_1_1
ECO_1_2_SOURCES = build/synth_1_1/trsv.v build/synth_1_2/trsv.v $(ECO_1_2_START)/trsv.odb $(ECO_1_2_START)/trsv.v \
    $(ECO_1_2_START)/trsv.spef $(ECO_1_2_START)/trsv.def build/eco_1_1/spares.txt
ECO_1_2_DERIVE = python3 flow/spare_eco.py --old build/synth_1_1/trsv.v --new build/synth_1_2/trsv.v \
    --routed $(ECO_1_2_START)/trsv.v --def $(ECO_1_2_START)/trsv.def --spares build/eco_1_1/spares.txt \
    --lef $(ECO_LEF) --liberty $(call slow_liberty,$(FLOW_VT))

eco-1-2: build/eco_1_2/trsv.odb build/eco_1_2/timing_func.txt build/eco_1_2/timing_shift.txt \
    build/eco_1_2/timing_1_1_func.txt build/eco_1_2/timing_1_1_shift.txt

build/hold_1_1/release.ok: build/hold_1_1/trsv.odb release/1.1/layout.sha256
	sha256sum --check release/1.1/layout.sha256 > $@

build/eco_1_2/inputs.sum: build/hold_1_1/release.ok build/synth_1_1/trsv.v build/synth_1_2/trsv.v FORCE
	$(call input_sum,$(ECO_1_2_SOURCES) $(SDC_FILE) flow/netlist.py flow/eco_patch.py flow/spare_eco.py \
	    flow/load.tcl flow/routed.tcl flow/eco_arrivals.tcl flow/metal_eco.tcl,$(FLOW_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

# The decode of the condition is chosen by the released layout's own arrival times.
build/eco_1_2/arrivals.txt: build/eco_1_2/inputs.sum
	@echo "eco_1_2: arrivals"
	@STAGE_IN=$(ECO_1_2_START)/trsv.odb ARRIVALS=$@ $(PNR) flow/eco_arrivals.tcl > build/eco_1_2/arrivals_log.txt 2>&1 \
	    || { tail -n 30 build/eco_1_2/arrivals_log.txt; exit 1; }

build/eco_1_2/patch.txt: build/eco_1_2/arrivals.txt
	$(ECO_1_2_DERIVE) --arrivals build/eco_1_2/arrivals.txt --patch $@ --report build/eco_1_2/patch_report.txt \
	    --used build/eco_1_2/spares_used.txt

build/eco_1_2/spares_used.txt build/eco_1_2/patch_report.txt: build/eco_1_2/patch.txt

build/eco_1_2/trsv.odb: build/eco_1_2/patch.txt
	@echo "eco_1_2: running"
	@STAGE_DIR=build/eco_1_2 STAGE_IN=$(ECO_1_2_START)/trsv.odb CORNERS="slow fast" ECO_PATCH=build/eco_1_2/patch.txt \
	    $(PNR) flow/metal_eco.tcl > build/eco_1_2/log.txt 2>&1 \
	    || { tail -n 30 build/eco_1_2/log.txt; echo "eco_1_2: failed, see build/eco_1_2/log.txt"; exit 1; }

build/eco_1_2/trsv.def build/eco_1_2/trsv.v build/eco_1_2/trsv.spef: build/eco_1_2/trsv.odb

# RELEASE 1.2
# Release 2.0 takes its die and pins from release 1.2's routed DEF, which must be release 1.2's, byte for byte.
.PHONY: check-release-1.2

check-release-1.2: build/eco_1_2/trsv.odb
	sha256sum --check release/1.2/layout.sha256

# Worst setup at SS and hold at SS and FF in each mode, after the ECO and on release 1.1.
build/eco_1_2/timing_%.txt: build/eco_1_2/trsv.odb flow/eco_timing.tcl
	@STAGE_IN=build/eco_1_2/trsv.odb CORNERS="slow fast" TIMING_MODE=$* TIMING_OUT=$@ $(PNR) flow/eco_timing.tcl \
	    > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }
	@head -n 4 $@

build/eco_1_2/timing_1_1_%.txt: build/eco_1_2/inputs.sum flow/eco_timing.tcl
	@STAGE_IN=$(ECO_1_2_START)/trsv.odb CORNERS="slow fast" TIMING_MODE=$* TIMING_OUT=$@ $(PNR) flow/eco_timing.tcl \
	    > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }
	@head -n 4 $@

# The proof must fail once the first spare of three inputs has two of its input nets swapped.
eco-1-2-bad: build/eco_1_2/patch.txt
	@mkdir -p build/eco_1_2/bad
	@spare=$$(awk '$$1 == "connect" && $$3 == "A1" {print $$2; exit}' build/eco_1_2/patch.txt); \
	    echo "eco-1-2-bad: $$spare with its A1 and B nets swapped"; \
	    ! $(ECO_1_2_DERIVE) --check --patch build/eco_1_2/patch.txt --swap $$spare:A1:B \
	    --report /dev/null > build/eco_1_2/bad/log.txt 2>&1
	@grep -q "proof failed" build/eco_1_2/bad/log.txt
	@grep "proof failed" build/eco_1_2/bad/log.txt
	@echo "eco-1-2-bad: the proof failed on the swapped patch, as it must"
