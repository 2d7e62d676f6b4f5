BENCH_BUILD := build/tb
BENCH_JOBS ?= 2
BENCH_PERIOD := 0.833
BENCH_RUNS := workload chains refill16 hazards random errors fp backpressure reset_compute reset_register ports
BENCH_SOURCES := $(shell cat tb/bench.f)
BENCH_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
# Own models of the memory macros, with the enable checks, for every simulation of the block
MEMORY_MODELS := tb/trsv_memory_pkg.sv tb/models/trsv_memory_quiet.sv tb/models/trsv_single_port_model.sv $(addprefix tb/models/,fakeram_256x128.sv fakeram_256x64.sv fakeram7_256x32.sv fakeregfile_128x64.sv)
BENCH_LIBRARY := -v $(BENCH_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A run passes when the last line it prints, apart from the simulator's own report, is BENCH PASS.
bench_check = result=$$(grep -v '^- ' $(1) | tail -n 1); echo "$(2): $$result"; [ "$$result" = "BENCH PASS" ]

# A bench run on the RTL must also have measured its rows, which shows that the latency probes were bound.
bench_rtl_check = $(call bench_check,$(1),$(2)) \
  && { grep -q '^row results: ' $(1) || { echo "$(2): no row results, latency probes not bound"; false; }; }

.PHONY: bench bench-sim bench-bad

# VERILATOR
$(BENCH_BUILD)/verilator/trsv_tb: tb/bench.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module trsv_tb \
	  -Mdir $(BENCH_BUILD)/verilator -o trsv_tb -f tb/bench.f $(BENCH_LIBRARY) > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/verilator_build.log; exit 1; }

bench: $(BENCH_BUILD)/verilator/trsv_tb
	mkdir -p $(BENCH_BUILD)/verilator_runs
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/verilator_runs/$$run.log 2>&1; \
	  { $(call bench_rtl_check,$(BENCH_BUILD)/verilator_runs/$$run.log,$$run); } || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# SIMULATOR
bench-sim:
	mkdir -p $(BENCH_BUILD)/sim_runs
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call simulate,trsv_tb,--timescale 1ns/1ps -f tb/bench.f $(BENCH_LIBRARY) +test=$$run +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_BUILD)/sim_runs/$$run.log 2>&1; \
	  { $(call bench_rtl_check,$(BENCH_BUILD)/sim_runs/$$run.log,$$run); } || failed=$$((failed + 1)); \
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

# BAD INPUTS OF THE OWN CHECKS
# Each check runs once on a copy of the sources with one fault, and the run must fail with that check's
# message.
bad_copy = $(BENCH_BUILD)/bad_$(1)

define bench_bad_variant
	rm -rf $(call bad_copy,$(1))
	mkdir -p $(call bad_copy,$(1))/rtl $(call bad_copy,$(1))/tb
	cp rtl/*.sv $(call bad_copy,$(1))/rtl/
	cp tb/*.sv $(call bad_copy,$(1))/tb/
	sed -i $(3) $(call bad_copy,$(1))/$(2)
	! cmp -s $(2) $(call bad_copy,$(1))/$(2)
	sed 's|^rtl/|$(call bad_copy,$(1))/rtl/|; s|^tb/trsv_|$(call bad_copy,$(1))/tb/trsv_|' tb/bench.f > $(call bad_copy,$(1))/bench.f
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module trsv_tb \
	  -Mdir $(call bad_copy,$(1))/verilator -o trsv_tb -f $(call bad_copy,$(1))/bench.f $(BENCH_LIBRARY) \
	  > $(call bad_copy,$(1))/build.log 2>&1 || { tail -n 20 $(call bad_copy,$(1))/build.log; exit 1; }
	$(call bad_copy,$(1))/verilator/trsv_tb +test=$(4) +period_ns=$(BENCH_PERIOD) > $(call bad_copy,$(1))/run.log 2>&1 || true
	grep -m 1 $(5) $(call bad_copy,$(1))/run.log
	! grep -q 'BENCH PASS' $(call bad_copy,$(1))/run.log
endef

# One more register between the file's read mux and the lane operand register.
BENCH_BAD_OPERAND_SED := -e 's/^  logic \[31:0\] operand_q;$$/&\n  logic [31:0] operand_late;/' \
  -e 's/^    operand_q <= operand;$$/    operand_late <= operand;\n    operand_q <= operand_late;/'

# The writeback, to the file and the banks, three cycles late. The rows measure 13 cycles against the
# bound of 15, so three cycles is the smallest delay that must fail.
BENCH_LATE_WRITEBACK := 3
BENCH_BAD_RESULT_SED := -e 's/result_unknown\[/broadcast_unknown[/g' \
  -e 's/{result, result}/{broadcast_value, broadcast_value}/' \
  -e 's/^  assign broadcast_valid = .*/  localparam int LATE = $(BENCH_LATE_WRITEBACK);\n  logic [LATE-1:0] late_valid;\n  logic [9:0] late_unknown [LATE];\n  logic [31:0] late_value [LATE];\n  always_ff @(posedge clk) begin\n    late_valid <= {late_valid[LATE-2:0], result_valid \&\& result_last};\n    late_unknown[0] <= result_unknown;\n    late_value[0] <= result;\n    for (int s = 1; s < LATE; s++) begin\n      late_unknown[s] <= late_unknown[s - 1];\n      late_value[s] <= late_value[s - 1];\n    end\n  end\n  assign broadcast_valid = late_valid[LATE-1];/' \
  -e 's/^  assign broadcast_unknown = result_unknown;/  assign broadcast_unknown = late_unknown[LATE-1];/' \
  -e 's/^  assign broadcast_value = result;/  assign broadcast_value = late_value[LATE-1];/'

# The bank write alone, three cycles late, while the file takes the result on time.
BENCH_LATE_BANK_WRITE := 3
BENCH_BAD_BANK_SED := -e 's/^  logic \[31:0\] result;$$/&\n  localparam int LATE = $(BENCH_LATE_BANK_WRITE);\n  logic [3:0] early_enable;\n  logic [6:0] early_address;\n  logic [63:0] early_data;\n  logic [63:0] early_mask;\n  logic [3:0] late_enable [LATE];\n  logic [6:0] late_address [LATE];\n  logic [63:0] late_data [LATE];\n  logic [63:0] late_mask [LATE];/' \
  -e 's/bank_write_enable\[b\] = broadcast_valid/early_enable[b] = broadcast_valid/' \
  -e 's/^  assign bank_write_address = /  assign early_address = /' \
  -e 's/^  assign bank_write_data = /  assign early_data = /' \
  -e 's/^  assign bank_write_mask = /  assign early_mask = /' \
  -e 's/^endmodule$$/  always_ff @(posedge clk) begin\n    late_enable[0] <= early_enable;\n    late_address[0] <= early_address;\n    late_data[0] <= early_data;\n    late_mask[0] <= early_mask;\n    for (int s = 1; s < LATE; s++) begin\n      late_enable[s] <= late_enable[s - 1];\n      late_address[s] <= late_address[s - 1];\n      late_data[s] <= late_data[s - 1];\n      late_mask[s] <= late_mask[s - 1];\n    end\n  end\n\n  assign bank_write_enable = late_enable[LATE-1];\n  assign bank_write_address = late_address[LATE-1];\n  assign bank_write_data = late_data[LATE-1];\n  assign bank_write_mask = late_mask[LATE-1];\n\nendmodule/'

.PHONY: bench-bad-checks bench-bad-operand bench-bad-result bench-bad-bank

bench-bad-checks:
	$(call bench_bad_variant,hold,rtl/trsv_vector_io.sv,"s/hold_valid <= 1'b0;/hold_valid <= hold_next;/",reset_compute,'ERROR \[reset_exchange\] solution beat')
	$(call bench_bad_variant,test_mode,rtl/trsv_sram_vector.sv,'s/assign macro_read = read_enable & ~test_mode;/assign macro_read = read_enable;/',ports,'memory check: .* while test_mode is high')
	$(call bench_bad_variant,stream,rtl/trsv_gather.sv,'s/stream_enable\[x\] = run \&\& phase != STOP;/stream_enable[x] = x == 1 || (run \&\& phase != STOP);/',fp,'memory check: .* while the block is idle')
	$(call bench_bad_variant,bound,tb/trsv_gather_bound.sv,'s/QUEUE_LIMIT = 5/QUEUE_LIMIT = 4/',hazards,'gather bound: item queue holds 5 items')

bench-bad-operand:
	$(call bench_bad_variant,operand,rtl/trsv_lane.sv,$(BENCH_BAD_OPERAND_SED),fp,'ERROR \[operand read\]')

bench-bad-result:
	$(call bench_bad_variant,result,rtl/trsv_accumulator.sv,$(BENCH_BAD_RESULT_SED),chains,'ERROR \[result bound\]')

bench-bad-bank:
	$(call bench_bad_variant,bank,rtl/trsv_accumulator.sv,$(BENCH_BAD_BANK_SED),chains,'ERROR \[bank write\]')
