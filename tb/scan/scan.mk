SCAN_BUILD := build/scan_sim
SCAN_NETLIST ?= build/$(LAST_STAGE)/trsv.v
SCAN_CHAINS ?= build/views/scan_chains.txt
SCAN_BAD_CHAIN ?= 7
SCAN_BAD_MEMORY ?= u_vector_io.g_bank[0].u_memory.u_macro
SCAN_BAD_ENABLE ?= wen_in
SCAN_KIT_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_CELLS := $(addprefix $(SCAN_BUILD)/cells/asap7_,L.v R.v SL.v)
SCAN_MODELS := $(MEMORY_MODELS) $(addprefix -v ,$(SCAN_CELLS))

# Writes the chain words from description $(1) into folder $(2) and shifts every chain of netlist $(3).
scan_run = mkdir -p $(2) \
  && tclsh tb/scan/chain_params.tcl $(1) $(2)/chains.hex \
  && $(call simulate_netlist,trsv_scan_tb,tb/scan/trsv_scan_tb.sv $(3) $(SCAN_MODELS) \
       +chains=$(2)/chains.hex) > $(2)/run.log 2>&1

.PHONY: scan-sim scan-sim-bad scan-sim-bad-enable

# CELL MODELS
# The kit has models of the RVT cells only. The LVT and SLVT copies rename them, as their logic is the same.
$(SCAN_CELLS): $(SCAN_BUILD)/cells/asap7_%.v: $(SCAN_KIT_CELLS)
	mkdir -p $(@D)
	cat $(SCAN_KIT_CELLS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	grep -q '^module SDFHx1_ASAP7_75t_$* ' $@

# SHIFT
scan-sim: $(SCAN_CELLS)
	test -s $(SCAN_NETLIST)
	test -s $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_CHAINS),$(SCAN_BUILD)/good,$(SCAN_NETLIST)) || { tail -n 20 $(SCAN_BUILD)/good/run.log; exit 1; }
	grep '^chain ' $(SCAN_BUILD)/good/run.log
	$(call bench_check,$(SCAN_BUILD)/good/run.log,scan-sim)

# BAD INPUT
# A chain that loses its first flop, with the length and inversion that follow, must fail the shift. A length
# changed alone must be refused before the run.
scan-sim-bad: $(SCAN_CELLS)
	test -s $(SCAN_CHAINS)
	rm -rf $(SCAN_BUILD)/bad $(SCAN_BUILD)/bad_length
	mkdir -p $(SCAN_BUILD)/bad $(SCAN_BUILD)/bad_length
	awk -v chain=$(SCAN_BAD_CHAIN) -v drop=1 -f tb/scan/shorten_chain.awk $(SCAN_CHAINS) > $(SCAN_BUILD)/bad/scan_chains.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_BUILD)/bad/scan_chains.txt
	$(call scan_run,$(SCAN_BUILD)/bad/scan_chains.txt,$(SCAN_BUILD)/bad,$(SCAN_NETLIST)) || true
	grep '^chain $(SCAN_BAD_CHAIN) ' $(SCAN_BUILD)/bad/run.log
	grep 'BENCH FAIL' $(SCAN_BUILD)/bad/run.log
	! grep -q 'BENCH PASS' $(SCAN_BUILD)/bad/run.log
	awk -v chain=$(SCAN_BAD_CHAIN) -v drop=0 -f tb/scan/shorten_chain.awk $(SCAN_CHAINS) > $(SCAN_BUILD)/bad_length/scan_chains.txt
	! tclsh tb/scan/chain_params.tcl $(SCAN_BUILD)/bad_length/scan_chains.txt $(SCAN_BUILD)/bad_length/chains.hex

# One macro enable without its test_mode gating, in two copies of the netlist. In the tied copy the gate's
# test_mode inputs take their functional value, and the check must stop on the unknown enable. In the
# shifted copy they follow two scan inputs, and the check must stop on a known 1 after every flop has taken
# shifted data, before the shift ends.
SCAN_BAD_ENABLE_BUILD = $(SCAN_BUILD)/bad_enable
scan_first_failure = grep -m 1 'memory check: ' $(SCAN_BAD_ENABLE_BUILD)/$(1)/run.log

scan-sim-bad-enable: $(SCAN_CELLS)
	test -s $(SCAN_NETLIST)
	test -s $(SCAN_CHAINS)
	rm -rf $(SCAN_BAD_ENABLE_BUILD)
	mkdir -p $(SCAN_BAD_ENABLE_BUILD)/tied $(SCAN_BAD_ENABLE_BUILD)/shifted
	tclsh tb/scan/ungate_enable.tcl $(SCAN_NETLIST) '$(SCAN_BAD_MEMORY)' $(SCAN_BAD_ENABLE) \
	    $(SCAN_BAD_ENABLE_BUILD)/tied/trsv.v $(SCAN_BAD_ENABLE_BUILD)/shifted/trsv.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_BAD_ENABLE_BUILD)/tied/trsv.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_BAD_ENABLE_BUILD)/shifted/trsv.v

	$(call scan_run,$(SCAN_CHAINS),$(SCAN_BAD_ENABLE_BUILD)/tied,$(SCAN_BAD_ENABLE_BUILD)/tied/trsv.v) || true
	$(call scan_first_failure,tied) | grep 'enable unknown (.*) at falling edge [0-9]* while test_mode is high'
	! grep -q '^chain \|BENCH PASS' $(SCAN_BAD_ENABLE_BUILD)/tied/run.log

	$(call scan_run,$(SCAN_CHAINS),$(SCAN_BAD_ENABLE_BUILD)/shifted,$(SCAN_BAD_ENABLE_BUILD)/shifted/trsv.v) || true
	$(call scan_first_failure,shifted) | grep 'enabled ([01]*) at falling edge [0-9]* while test_mode is high'
	! grep -q '^chain \|BENCH PASS' $(SCAN_BAD_ENABLE_BUILD)/shifted/run.log
	edge=$$($(call scan_first_failure,shifted) | sed 's/.* at falling edge \([0-9]*\) .*/\1/'); \
	longest=$$(awk '$$1 == "chain" && $$6 > longest { longest = $$6 } END { print longest + 0 }' $(SCAN_CHAINS)); \
	echo "scan-sim-bad-enable: enable asserted at falling edge $$edge, longest chain $$longest flops"; \
	[ "$$edge" -gt "$$longest" ]
