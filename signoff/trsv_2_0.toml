include = ["signoff/trsv-2.0.limits.toml", "signoff/trsv.common.toml"]
name = "trsv-2.0"
design = "build/source_2_0.json"
patience = 3

# RELEASE 2.0
# Release 1.2's function at a 769 ps compute clock, built anew from synthesis in release 1.2's die with its
# pins. The RTL and constraints are release 2.0's source copy, and the testbench is release 1.2's.
[files]
synth = "build/synth_2_0/trsv.v"
def = "build/ports_2_0/trsv.def"
gds = "build/views/trsv.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/source_2_0/constraints/trsv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/source_2_0/constraints/trsv_shift.sdc"]

[frozen]
start = "build/eco_1_2/trsv.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip keeps release 1.2's slot and its routes to the twelve engines, so the die, the pins and their order stay while every layer inside may change"

# POWER
[power]
workload = "test=workload,cases=cases"

# RELEASED VIEWS
# What the chip's top level reads, committed in views/ by make release-views.
[[rebuilt]]
committed = "views/trsv.lef"
built = "build/views/trsv.lef"

[[rebuilt]]
committed = "views/trsv_slow.lib"
built = "build/views/trsv_slow.lib"

[[rebuilt]]
committed = "views/trsv_fast.lib"
built = "build/views/trsv_fast.lib"

[[rebuilt]]
committed = "views/trsv_func.sdc"
built = "build/views/trsv_func.sdc"

[[rebuilt]]
committed = "views/trsv_shift.sdc"
built = "build/views/trsv_shift.sdc"

[[rebuilt]]
committed = "views/scan_chains.txt"
built = "build/views/scan_chains.txt"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a bit at these write-data positions (DEADLINE, the widest, uses 15:0)"


# GOALS
# The deadline run's own figures: the solves that the bench saw overrun, which must equal the model's count,
# no overrun lost between a read and the clear after it, and the slowest clear within the register port's
# bound for a write.
[[goal]]
figure = "bench_overrun_solves"
min = 6
max = 6

[[goal]]
figure = "bench_lost_overruns"
max = 0

[[goal]]
figure = "bench_clear_ack_cycles"
max = 8


# FAULTS
# Faults in what release 2.0 changed: the port logic, the counters, the adder and the multiplier, each
# caught by a bench run.
[[fault]]
patch = "eco/2.0/faults/counters_never_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/counters_clear_late.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/in_flight_select_swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/bxo_word_select_swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/bxi_valid_without_ready.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/add_equal_exponents_unswapped.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/add_sticky_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "eco/2.0/faults/mul_carry_dropped.patch"
fails = "bench"
