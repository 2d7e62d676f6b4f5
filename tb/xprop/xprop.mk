XPROP_BUILD := build/xprop
XPROP_NETLISTS ?= synth synth_1_1 synth_1_2 $(LAST_STAGE)
XPROP_RTL := $(filter rtl/%,$(BENCH_SOURCES))
XPROP_MODELS := $(MEMORY_MODELS)
XPROP_CLOCK_GATE := -v $(BENCH_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_BAD_RTL := $(XPROP_BUILD)/bad_rtl/trsv_vector_io.sv

# Output goes to the log, which is shown only when the simulator itself fails.
xprop_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: xprop-sim xprop-sim-rtl xprop-sim-bad $(addprefix xprop-sim-,$(XPROP_NETLISTS))

xprop-sim: xprop-sim-rtl $(addprefix xprop-sim-,$(XPROP_NETLISTS))

# RTL
xprop-sim-rtl:
	mkdir -p $(XPROP_BUILD)
	$(call simulate_capped,trsv_xprop_tb,tb/xprop/trsv_xprop_tb.sv $(XPROP_RTL) $(XPROP_MODELS) $(XPROP_CLOCK_GATE)) \
	  $(call xprop_log,$(XPROP_BUILD)/rtl.log)
	grep ' known from \| reads \|bits unknown' $(XPROP_BUILD)/rtl.log
	$(call bench_check,$(XPROP_BUILD)/rtl.log,xprop-sim-rtl)

# NETLISTS
# Each runs on the netlist that its stage of the flow left, which must exist.
$(addprefix xprop-sim-,$(XPROP_NETLISTS)): xprop-sim-%: $(SCAN_CELLS)
	mkdir -p $(XPROP_BUILD)
	test -s build/$*/trsv.v
	$(call simulate_netlist,trsv_xprop_tb,tb/xprop/trsv_xprop_tb.sv build/$*/trsv.v $(XPROP_MODELS) \
	  $(addprefix -v ,$(SCAN_CELLS))) $(call xprop_log,$(XPROP_BUILD)/$*.log)
	grep ' known from \| reads \|bits unknown' $(XPROP_BUILD)/$*.log
	$(call bench_check,$(XPROP_BUILD)/$*.log,xprop-sim-$*)

# BAD INPUT
# A copy of the RTL in which sol_last loses its reset must fail.
xprop-sim-bad:
	mkdir -p $(dir $(XPROP_BAD_RTL))
	sed '/^      sol_last <= 1.b0;$$/d' rtl/trsv_vector_io.sv > $(XPROP_BAD_RTL)
	! cmp -s rtl/trsv_vector_io.sv $(XPROP_BAD_RTL)
	$(call simulate_capped,trsv_xprop_tb,tb/xprop/trsv_xprop_tb.sv \
	  $(patsubst rtl/trsv_vector_io.sv,$(XPROP_BAD_RTL),$(XPROP_RTL)) $(XPROP_MODELS) $(XPROP_CLOCK_GATE)) \
	  > $(XPROP_BUILD)/bad.log 2>&1 || true
	grep 'ERROR sol_last' $(XPROP_BUILD)/bad.log
	grep 'BENCH FAIL' $(XPROP_BUILD)/bad.log
	! grep -q 'BENCH PASS' $(XPROP_BUILD)/bad.log
