PERIPHERY_BUILD := build/rtl_periphery
PERIPHERY_JOBS ?= 2
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
PERIPHERY_CELLS := $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PERIPHERY_LINT_FLAGS := -Wall --timescale 1ps/1ps -Wno-SPECIFYIGN tests/unit/periphery.vlt

# Output goes to the log, which is shown only when the step fails.
periphery_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# SOURCES
PERIPHERY_SOURCES_regport := rtl/trsv_regport.sv rtl/trsv_csr.sv rtl/trsv_sync.sv
PERIPHERY_SOURCES_csr := rtl/trsv_csr.sv rtl/trsv_sync.sv
PERIPHERY_SOURCES_factor_load := rtl/trsv_factor_load.sv rtl/trsv_sync.sv
PERIPHERY_SOURCES_vector_io := rtl/trsv_vector_io.sv rtl/trsv_sram_vector.sv rtl/trsv_clock_gate.sv \
  rtl/trsv_sync.sv $(MEMORY_MODELS) $(PERIPHERY_CELLS)
PERIPHERY_SOURCES_sram := rtl/trsv_sram_value.sv rtl/trsv_sram_index.sv rtl/trsv_sram_block.sv \
  rtl/trsv_sram_vector.sv rtl/trsv_clock_gate.sv $(MEMORY_MODELS) $(PERIPHERY_CELLS)

PERIPHERY_BENCHES := regport factor_load vector_io sram
PERIPHERY_UNITS := regport csr factor_load vector_io
PERIPHERY_SIM_RUNS := $(addprefix periphery-sim-,$(PERIPHERY_BENCHES))
PERIPHERY_VERILATOR_RUNS := $(addprefix periphery-verilator-,$(PERIPHERY_BENCHES))
PERIPHERY_LINT_RUNS := $(addprefix periphery-lint-,$(PERIPHERY_UNITS) sram)

.PHONY: periphery-test periphery-lint $(PERIPHERY_SIM_RUNS) $(PERIPHERY_VERILATOR_RUNS) $(PERIPHERY_LINT_RUNS)

periphery-test: periphery-lint $(PERIPHERY_SIM_RUNS) $(PERIPHERY_VERILATOR_RUNS)

periphery-lint: $(PERIPHERY_LINT_RUNS)

# LINT
$(addprefix periphery-lint-,$(PERIPHERY_UNITS)): periphery-lint-%:
	mkdir -p $(PERIPHERY_BUILD)
	$(VERILATOR) --lint-only $(PERIPHERY_LINT_FLAGS) --top-module trsv_$* $(PERIPHERY_SOURCES_$*) \
	  $(call periphery_log,$(PERIPHERY_BUILD)/lint_verilator_$*.log)
	$(call lint_simulate,trsv_$*,$(PERIPHERY_SOURCES_$*)) $(call periphery_log,$(PERIPHERY_BUILD)/lint_sim_$*.log)

periphery-lint-sram:
	mkdir -p $(PERIPHERY_BUILD)
	for unit in value index block vector; do \
	  $(VERILATOR) --lint-only $(PERIPHERY_LINT_FLAGS) --top-module trsv_sram_$$unit $(PERIPHERY_SOURCES_sram) \
	    $(call periphery_log,$(PERIPHERY_BUILD)/lint_verilator_sram_$$unit.log); \
	done

# SIMULATOR
$(PERIPHERY_SIM_RUNS): periphery-sim-%:
	mkdir -p $(PERIPHERY_BUILD)
	$(call simulate,trsv_$*_tb,tb/unit/trsv_$*_tb.sv $(PERIPHERY_SOURCES_$*)) \
	  $(call periphery_log,$(PERIPHERY_BUILD)/sim_$*.log)
	grep 'BENCH PASS' $(PERIPHERY_BUILD)/sim_$*.log

# VERILATOR
$(PERIPHERY_VERILATOR_RUNS): periphery-verilator-%:
	mkdir -p $(PERIPHERY_BUILD)
	$(VERILATOR) --binary --timing --assert -j $(PERIPHERY_JOBS) --timescale 1ps/1ps -Wno-SPECIFYIGN \
	  --top-module trsv_$*_tb -Mdir $(PERIPHERY_BUILD)/verilator_$* -o trsv_$*_tb tests/unit/periphery.vlt \
	  tb/unit/trsv_$*_tb.sv $(PERIPHERY_SOURCES_$*) $(call periphery_log,$(PERIPHERY_BUILD)/verilator_build_$*.log)
	$(PERIPHERY_BUILD)/verilator_$*/trsv_$*_tb $(call periphery_log,$(PERIPHERY_BUILD)/verilator_$*.log)
	grep 'BENCH PASS' $(PERIPHERY_BUILD)/verilator_$*.log

# BAD INPUT
# A copy of the factor-load unit whose write registers ignore the reset, so the word taken at the edge
# before the reset takes hold is still written, must fail the reset-hold case.
PERIPHERY_BAD_FACTOR_LOAD := $(PERIPHERY_BUILD)/bad_factor_load

.PHONY: periphery-bad-factor-load

periphery-bad-factor-load:
	rm -rf $(PERIPHERY_BAD_FACTOR_LOAD)
	mkdir -p $(PERIPHERY_BAD_FACTOR_LOAD)
	sed '/^  \/\/ WRITE REGISTERS$$/,/^  end$$/s/if (!rst_clk_n) begin/if (0) begin/' rtl/trsv_factor_load.sv \
	  > $(PERIPHERY_BAD_FACTOR_LOAD)/trsv_factor_load.sv
	! cmp -s rtl/trsv_factor_load.sv $(PERIPHERY_BAD_FACTOR_LOAD)/trsv_factor_load.sv
	$(call simulate,trsv_factor_load_tb,tb/unit/trsv_factor_load_tb.sv $(PERIPHERY_BAD_FACTOR_LOAD)/trsv_factor_load.sv \
	  rtl/trsv_sync.sv) > $(PERIPHERY_BAD_FACTOR_LOAD)/run.log 2>&1 || true
	grep -m 1 'reset hold: word taken at the edge before E reached its memory' $(PERIPHERY_BAD_FACTOR_LOAD)/run.log
	! grep -q 'BENCH PASS' $(PERIPHERY_BAD_FACTOR_LOAD)/run.log
