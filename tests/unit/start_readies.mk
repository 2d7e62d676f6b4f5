START_READIES_BUILD := build/start_readies
START_READIES_JOBS ?= 2
START_READIES_BENCH := tb/unit/trsv_start_readies_tb.sv
START_READIES_CASE := tests/cases/good_small

# Output goes to the log, which is shown only when the step fails.
start_readies_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# The RTL list of a release copy comes from its description, which make build/source_2_0.json writes.
# Neither is remade here, because a remake deletes a copy that another run may be reading.
start_readies_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  build/source_$(1).json 2> /dev/null)
start_readies_sources = $(MEMORY_MODELS) $(START_READIES_BENCH) $(call start_readies_rtl,$(1))
start_readies_check_copy = @files="$(call start_readies_rtl,$(1))"; \
	test -n "$$files" || { echo "start-readies: no RTL list in build/source_$(1).json, make build/source_2_0.json first"; exit 1; }; \
	for file in $$files; do \
	  test -f $$file || { echo "start-readies: $$file is missing, make build/source_2_0.json first"; exit 1; }; \
	done

.PHONY: start-readies-test start-readies-test-bad start-readies-sim start-readies-verilator

start-readies-test: start-readies-sim start-readies-verilator

# SIMULATOR
start-readies-sim start-readies-test-bad: SIM_THREADS = $(START_READIES_JOBS)

start-readies-sim:
	$(call start_readies_check_copy,2_0)
	mkdir -p $(START_READIES_BUILD)
	$(call simulate_capped,trsv_start_readies_tb,--timescale 1ns/1ps $(call start_readies_sources,2_0) \
	  $(BENCH_LIBRARY) +case=$(START_READIES_CASE)) $(call start_readies_log,$(START_READIES_BUILD)/sim_2_0.log)
	$(call bench_check,$(START_READIES_BUILD)/sim_2_0.log,start-readies-sim)

# VERILATOR
start-readies-verilator:
	$(call start_readies_check_copy,2_0)
	mkdir -p $(START_READIES_BUILD)
	$(VERILATOR) --binary --timing --assert -j $(START_READIES_JOBS) --timescale 1ns/1ps -Wno-SPECIFYIGN \
	  --top-module trsv_start_readies_tb -Mdir $(START_READIES_BUILD)/verilator_2_0 -o trsv_start_readies_tb \
	  tests/unit/periphery.vlt $(call start_readies_sources,2_0) $(BENCH_LIBRARY) \
	  $(call start_readies_log,$(START_READIES_BUILD)/verilator_build_2_0.log)
	$(START_READIES_BUILD)/verilator_2_0/trsv_start_readies_tb +case=$(START_READIES_CASE) \
	  $(call start_readies_log,$(START_READIES_BUILD)/verilator_2_0.log)
	$(call bench_check,$(START_READIES_BUILD)/verilator_2_0.log,start-readies-verilator)

# BAD INPUT
# Release 1.2 lowers fl_ready only at the edge after the one that takes a start by rhs_last, so the
# factor-load word offered in the next cycle is taken at edge A+1.
start-readies-test-bad:
	$(call start_readies_check_copy,1_2)
	mkdir -p $(START_READIES_BUILD)
	$(call simulate_capped,trsv_start_readies_tb,--timescale 1ns/1ps $(call start_readies_sources,1_2) \
	  $(BENCH_LIBRARY) +case=$(START_READIES_CASE)) > $(START_READIES_BUILD)/bad_1_2.log 2>&1 || true
	grep -m 1 'ERROR \[AUTO_START\] fl_ready high at edge A+1$$' $(START_READIES_BUILD)/bad_1_2.log
	grep -m 1 'ERROR \[AUTO_START\] fl transfer accepted at edge A+1$$' $(START_READIES_BUILD)/bad_1_2.log
	! grep -q 'BENCH PASS' $(START_READIES_BUILD)/bad_1_2.log
