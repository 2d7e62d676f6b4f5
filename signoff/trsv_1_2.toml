include = ["signoff/trsv.limits.toml", "signoff/trsv.common.toml"]
name = "trsv-1.2"
design = "build/source_1_2.json"
patience = 3

# RELEASE 1.2
# A metal-only ECO on release 1.1's routed layout, which the flow rebuilds and make check-release-1.1 holds
# to its sums. The RTL and tests are release 1.2's source copy. Only release 1.1's spare cells and the metal
# above them change.
[files]
synth = "build/synth_1_2/trsv.v"
def = "build/eco_1_2/trsv.def"
gds = "build/release_1_2/trsv.gds"

# MODES
# The 833 ps constraints of the 1.x releases.
[[mode]]
name = "func"
sdc = ["constraints/trsv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsv_shift.sdc"]

[frozen]
start = "build/hold_1_1/trsv.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only fix: release 1.1's masks below the first metal stay, so every cell of release 1.1, its spares and fill included, keeps its master and place"

# POWER
[power]
workload = "test=workload,cases=cases"

# RELEASED VIEWS
# Release 1.2's views as the top level read them, rebuilt by make views-1-2.
[[rebuilt]]
committed = "release/1.2/views/trsv.lef"
built = "build/views_1_2/trsv.lef"

[[rebuilt]]
committed = "release/1.2/views/trsv_slow.lib"
built = "build/views_1_2/trsv_slow.lib"

[[rebuilt]]
committed = "release/1.2/views/trsv_fast.lib"
built = "build/views_1_2/trsv_fast.lib"

[[rebuilt]]
committed = "release/1.2/views/trsv_func.sdc"
built = "build/views_1_2/trsv_func.sdc"

[[rebuilt]]
committed = "release/1.2/views/trsv_shift.sdc"
built = "build/views_1_2/trsv_shift.sdc"

[[rebuilt]]
committed = "release/1.2/views/scan_chains.txt"
built = "build/views_1_2/scan_chains.txt"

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
# Mutants of the deadline monitor and of the clear, each caught by a bench run. The count's limit cannot be
# reached in a bench run, and a clear cannot be timed to a step's edge from the ports, so
# those mutants are caught by the unit test, which starts from a forced count.
[[fault]]
patch = "eco/1.2/faults/deadline_bit15_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/deadline_compare_strict.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/deadline_write_address.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/deadline_write_while_idle.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/deadline_zero_monitors.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_address.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_any_address.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_clears_overrun.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_late.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_loses_step.patch"
command = "make -C build/source_1_2 periphery-verilator-deadline"
says = "clear at the step's edge"

[[fault]]
patch = "eco/1.2/faults/overrun_clear_while_idle.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_count_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/overrun_count_stops_early.patch"
command = "make -C build/source_1_2 periphery-verilator-deadline"
says = "count at its limit"

[[fault]]
patch = "eco/1.2/faults/overrun_count_wraps.patch"
command = "make -C build/source_1_2 periphery-verilator-deadline"
says = "saturated count after another overrun"

[[fault]]
patch = "eco/1.2/faults/overrun_kept_at_start.patch"
fails = "bench"

[[fault]]
patch = "eco/1.2/faults/status_overrun_zero.patch"
fails = "bench"
