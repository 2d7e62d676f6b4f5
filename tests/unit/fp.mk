FP_BUILD := build/fp
FP_UNITS := mul add
FP_JOBS ?= 2
FP_SIM_RUNS := $(addprefix fp-sim-,$(FP_UNITS))
FP_VERILATOR_RUNS := $(addprefix fp-verilator-,$(FP_UNITS))

# Output goes to the log, which is shown only when the step fails.
fp_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: fp-test $(FP_SIM_RUNS) $(FP_VERILATOR_RUNS)

fp-test: $(FP_SIM_RUNS) $(FP_VERILATOR_RUNS)

# VECTORS
tests/cases/fp_mul.hex tests/cases/fp_add.hex &: tests/unit/fp_vectors.py
	python3 tests/unit/fp_vectors.py

# SIMULATOR
$(FP_SIM_RUNS): fp-sim-%: tests/cases/fp_%.hex
	mkdir -p $(FP_BUILD)
	$(call simulate,trsv_fp_$*_tb,rtl/trsv_fp_$*.sv tb/unit/trsv_fp_$*_tb.sv +vectors=$<) $(call fp_log,$(FP_BUILD)/sim_$*.log)
	grep 'BENCH PASS' $(FP_BUILD)/sim_$*.log

# VERILATOR
$(FP_VERILATOR_RUNS): fp-verilator-%: tests/cases/fp_%.hex
	mkdir -p $(FP_BUILD)
	$(VERILATOR) --binary --timing -j $(FP_JOBS) --top-module trsv_fp_$*_tb -Mdir $(FP_BUILD)/verilator_$* \
	  -o trsv_fp_$*_tb rtl/trsv_fp_$*.sv tb/unit/trsv_fp_$*_tb.sv $(call fp_log,$(FP_BUILD)/verilator_build_$*.log)
	$(FP_BUILD)/verilator_$*/trsv_fp_$*_tb +vectors=$< $(call fp_log,$(FP_BUILD)/verilator_$*.log)
	grep 'BENCH PASS' $(FP_BUILD)/verilator_$*.log
