BENCH_BUILD := build/tb
BENCH_JOBS ?= 2
BENCH_PERIOD := 0.833
BENCH_RUNS := workload chains refill16 hazards random errors fp backpressure reset_compute reset_register ports
BENCH_SOURCES := $(shell cat tb/bench.f)
BENCH_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
BENCH_KIT := $(addprefix $(BENCH_BUILD)/kit/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)
BENCH_LIBRARY := $(addprefix -v ,$(BENCH_KIT) $(BENCH_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)

# A run passes when the last line it prints, apart from the simulator's own report, is BENCH PASS. On the
# RTL it must also have measured its rows, which shows that the latency probes were bound.
bench_check = result=$$(grep -v '^- ' $(1) | tail -n 1); echo "$(2): $$result"; [ "$$result" = "BENCH PASS" ] \
  && { grep -q '^row results: ' $(1) || { echo "$(2): no row results, latency probes not bound"; false; }; }

.PHONY: bench bench-sim bench-bad bench-bad-operand bench-bad-result

# KIT MODELS
# The kit's fakeram models OR a write into the old word. The run-time copies write the word.
$(BENCH_KIT): $(BENCH_BUILD)/kit/%.v: $(BENCH_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# VERILATOR
$(BENCH_BUILD)/verilator/trsv_tb: tb/bench.f $(BENCH_SOURCES) $(BENCH_KIT)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module trsv_tb \
	  -Mdir $(BENCH_BUILD)/verilator -o trsv_tb -f tb/bench.f $(BENCH_LIBRARY) > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/verilator_build.log; exit 1; }

bench: $(BENCH_BUILD)/verilator/trsv_tb
	mkdir -p $(BENCH_BUILD)/verilator_runs
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/verilator_runs/$$run.log 2>&1; \
	  { $(call bench_check,$(BENCH_BUILD)/verilator_runs/$$run.log,$$run); } || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# SIMULATOR
bench-sim: $(BENCH_KIT)
	mkdir -p $(BENCH_BUILD)/sim_runs
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call simulate,trsv_tb,--timescale 1ns/1ps -f tb/bench.f $(BENCH_LIBRARY) +test=$$run +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_BUILD)/sim_runs/$$run.log 2>&1; \
	  { $(call bench_check,$(BENCH_BUILD)/sim_runs/$$run.log,$$run); } || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# BAD INPUT
# One solution word of a copied case is changed, and the run must fail.
bench-bad: $(BENCH_BUILD)/verilator/trsv_tb
	rm -rf $(BENCH_BUILD)/bad_cases
	mkdir -p $(BENCH_BUILD)/bad_cases
	cp -r tests/cases/fp_corners $(BENCH_BUILD)/bad_cases/
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(BENCH_BUILD)/bad_cases/fp_corners/solution.hex
	$< +test=fp +cases=$(BENCH_BUILD)/bad_cases +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/bad_input.log 2>&1 || true
	grep 'BENCH FAIL' $(BENCH_BUILD)/bad_input.log
	! grep -q 'BENCH PASS' $(BENCH_BUILD)/bad_input.log

# LATENCY BAD INPUTS
# A copy of the RTL with one change, built and run alone. The run must fail, and the first error must
# come from the latency check that the change breaks.
# $(1) folder, $(2) RTL file, $(3) sed expressions, $(4) text of the changed line, $(5) run, $(6) check
define bench_latency_bad
	rm -rf $(BENCH_BUILD)/$(1)
	mkdir -p $(BENCH_BUILD)/$(1)
	cp -r rtl $(BENCH_BUILD)/$(1)/rtl
	sed -i $(3) $(BENCH_BUILD)/$(1)/rtl/$(2)
	grep -qF '$(4)' $(BENCH_BUILD)/$(1)/rtl/$(2)
	sed 's#^rtl/#$(BENCH_BUILD)/$(1)/rtl/#' tb/bench.f > $(BENCH_BUILD)/$(1)/bench.f
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module trsv_tb \
	  -Mdir $(BENCH_BUILD)/$(1)/verilator -o trsv_tb -f $(BENCH_BUILD)/$(1)/bench.f $(BENCH_LIBRARY) \
	  > $(BENCH_BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/$(1)/build.log; exit 1; }
	$(BENCH_BUILD)/$(1)/verilator/trsv_tb +test=$(5) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$(1)/run.log 2>&1 || true
	grep 'BENCH FAIL' $(BENCH_BUILD)/$(1)/run.log
	! grep -q 'BENCH PASS' $(BENCH_BUILD)/$(1)/run.log
	grep -m 1 'ERROR' $(BENCH_BUILD)/$(1)/run.log | grep -F 'ERROR [$(6)]'
endef

# One more register between the file's read mux and the lane operand register.
BENCH_BAD_OPERAND_SED := -e 's/^  logic \[31:0\] operand_q;$$/&\n  logic [31:0] operand_late;/' \
  -e 's/^    operand_q <= operand;$$/    operand_late <= operand;\n    operand_q <= operand_late;/'

bench-bad-operand: $(BENCH_KIT)
	$(call bench_latency_bad,bad_operand,trsv_lane.sv,$(BENCH_BAD_OPERAND_SED),operand_q <= operand_late;,fp,operand read)

# The writeback, to the file and the banks, three cycles late. The rows measure 13 cycles against the
# bound of 15, so three cycles is the smallest delay that must fail.
BENCH_LATE_WRITEBACK := 3
BENCH_BAD_RESULT_SED := -e 's/result_unknown\[/broadcast_unknown[/g' \
  -e 's/{result, result}/{broadcast_value, broadcast_value}/' \
  -e 's/^  assign broadcast_valid = .*/  localparam int LATE = $(BENCH_LATE_WRITEBACK);\n  logic [LATE-1:0] late_valid;\n  logic [9:0] late_unknown [LATE];\n  logic [31:0] late_value [LATE];\n  always_ff @(posedge clk) begin\n    late_valid <= {late_valid[LATE-2:0], result_valid \&\& result_last};\n    late_unknown[0] <= result_unknown;\n    late_value[0] <= result;\n    for (int s = 1; s < LATE; s++) begin\n      late_unknown[s] <= late_unknown[s - 1];\n      late_value[s] <= late_value[s - 1];\n    end\n  end\n  assign broadcast_valid = late_valid[LATE-1];/' \
  -e 's/^  assign broadcast_unknown = result_unknown;/  assign broadcast_unknown = late_unknown[LATE-1];/' \
  -e 's/^  assign broadcast_value = result;/  assign broadcast_value = late_value[LATE-1];/'

bench-bad-result: $(BENCH_KIT)
	$(call bench_latency_bad,bad_result,trsv_accumulator.sv,$(BENCH_BAD_RESULT_SED),assign broadcast_value = late_value[LATE-1];,chains,result bound)
