# Caloocan-TRSV release 2.0 sign-off limits: the 1.3 GHz speed grade of release 1.2's function,
# footprint- and pin-compatible with release 1.2. Every other target is the requirements'.
kind = "block"
kit = "asap7"
cells = 170000                      # ceiling: twice the 85,000-instance estimate

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "M7"                    # signal and clock routing on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 5.0      # SRAM power estimates of the requirements
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 0.769                # bound on a crossing or an asynchronous input: one compute period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769                   # 1.3 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0                    # register port clock, 100 MHz
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS, FUNCTIONAL MODE
# The top level's delays outside the block are the requirements', since its routes to the engines stay.
[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.300]             # factor load
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["rhs_*"]
modes = ["func"]
input_ns = [0.0, 0.330]             # right-hand side
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["sol_*"]
modes = ["func"]
input_ns = [0.0, 0.375]             # solution out
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["bxi_*", "bxo_*"]
modes = ["func"]
input_ns = [0.0, 0.540]             # boundary exchange: the route to the mid-die coordinator, unchanged
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]               # register port, on reg_clk
output_ns = [0.0, 5.0]

# PORT BUDGETS, TEST PINS AND SHIFT MODE
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]             # functional pins while the chains shift
output_pct = [0.0, 50.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_solve_cycles"       # FIGURE solve_cycles: last right-hand-side beat to first solution beat
max = 1400

[[goal]]
figure = "bench_max_result_cycles"  # FIGURE result_cycles: last operand read to result readable, worst run
max = 15

# The grade's worth: the sustained solve at least 4.6% faster than release 1.2's 891 ns (1,070 cycles
# at 833 ps), taken at the period that timing actually closes
[[goal]]
figure = "solve_ns"
value = "bench_solve_cycles * (period_ns - min(0, setup_slack_ns))"
max = 850

# OUTLINE
[[goal]]
figure = "die_area_um2"             # release 1.2's die, 247.86 x 165.24 um: the chip's slot for each engine
min = 40956
max = 40957
