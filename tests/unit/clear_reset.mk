CLEAR_RESET_BUILD := build/clear_reset
CLEAR_RESET_JOBS ?= 2
CLEAR_RESET_RELEASES := 1_2 2_0
CLEAR_RESET_BENCH := tb/unit/trsv_clear_reset_tb.sv
CLEAR_RESET_UNITS := trsv_regport.sv trsv_csr.sv trsv_sync.sv

# Output goes to the log, which is shown only when the step fails.
clear_reset_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# The RTL is read from the release copies, which make build/source_2_0.json makes. They are not remade
# here, because a remake deletes a copy that another run may be reading.
clear_reset_sources = $(addprefix build/source_$(1)/rtl/,$(CLEAR_RESET_UNITS))
clear_reset_check_copy = @for file in $(call clear_reset_sources,$(1)); do \
	  test -f $$file || { echo "clear-reset: $$file is missing, make build/source_2_0.json first"; exit 1; }; \
	done

CLEAR_RESET_SIM_RUNS := $(addprefix clear-reset-sim-,$(CLEAR_RESET_RELEASES))
CLEAR_RESET_VERILATOR_RUNS := $(addprefix clear-reset-verilator-,$(CLEAR_RESET_RELEASES))

.PHONY: clear-reset-test clear-reset-test-bad $(CLEAR_RESET_SIM_RUNS) $(CLEAR_RESET_VERILATOR_RUNS)

clear-reset-test: $(CLEAR_RESET_SIM_RUNS) $(CLEAR_RESET_VERILATOR_RUNS)

# SIMULATOR
$(CLEAR_RESET_SIM_RUNS) clear-reset-test-bad: SIM_THREADS = $(CLEAR_RESET_JOBS)

$(CLEAR_RESET_SIM_RUNS): clear-reset-sim-%:
	mkdir -p $(CLEAR_RESET_BUILD)
	$(call clear_reset_check_copy,$*)
	$(call simulate_capped,trsv_clear_reset_tb,$(CLEAR_RESET_BENCH) $(call clear_reset_sources,$*)) \
	  $(call clear_reset_log,$(CLEAR_RESET_BUILD)/sim_$*.log)
	grep 'BENCH PASS' $(CLEAR_RESET_BUILD)/sim_$*.log

# VERILATOR
$(CLEAR_RESET_VERILATOR_RUNS): clear-reset-verilator-%:
	mkdir -p $(CLEAR_RESET_BUILD)
	$(call clear_reset_check_copy,$*)
	$(VERILATOR) --binary --timing --assert -j $(CLEAR_RESET_JOBS) --timescale 1ps/1ps \
	  --top-module trsv_clear_reset_tb -Mdir $(CLEAR_RESET_BUILD)/verilator_$* -o trsv_clear_reset_tb \
	  tests/unit/periphery.vlt $(CLEAR_RESET_BENCH) $(call clear_reset_sources,$*) \
	  $(call clear_reset_log,$(CLEAR_RESET_BUILD)/verilator_build_$*.log)
	$(CLEAR_RESET_BUILD)/verilator_$*/trsv_clear_reset_tb $(call clear_reset_log,$(CLEAR_RESET_BUILD)/verilator_$*.log)
	grep 'BENCH PASS' $(CLEAR_RESET_BUILD)/verilator_$*.log

# BAD INPUT
# A copy of release 1.2's register block whose count is cleared while the register side is in reset must
# fail on the clear that never crossed.
CLEAR_RESET_BAD := $(CLEAR_RESET_BUILD)/bad

clear-reset-test-bad:
	$(call clear_reset_check_copy,1_2)
	rm -rf $(CLEAR_RESET_BAD)
	mkdir -p $(CLEAR_RESET_BAD)
	sed 's/^      if (write_overrun_count) begin$$/      if (write_overrun_count || !reg_rst_in_clk_n) begin/' \
	  build/source_1_2/rtl/trsv_csr.sv > $(CLEAR_RESET_BAD)/trsv_csr.sv
	! cmp -s build/source_1_2/rtl/trsv_csr.sv $(CLEAR_RESET_BAD)/trsv_csr.sv
	$(call simulate_capped,trsv_clear_reset_tb,$(CLEAR_RESET_BENCH) build/source_1_2/rtl/trsv_regport.sv \
	  $(CLEAR_RESET_BAD)/trsv_csr.sv build/source_1_2/rtl/trsv_sync.sv) > $(CLEAR_RESET_BAD)/run.log 2>&1 || true
	grep -m 1 'not at all: OVERRUN_COUNT after the reset: register 00a read 0,' $(CLEAR_RESET_BAD)/run.log
	! grep -q 'BENCH PASS' $(CLEAR_RESET_BAD)/run.log
