include = ["signoff/trsv.limits.toml", "signoff/trsv.common.toml"]
name = "trsv-1.1"
design = "build/source_1_1.json"
patience = 3

# RELEASE 1.1
# A functional ECO on release 1.0's routed layout, which the flow rebuilds and make check-release-1.0 holds
# to its sums. The RTL and tests are release 1.1's source copy. The patch and the spare cells only add cells.
[files]
synth = "build/synth_1_1/trsv.v"
def = "build/hold_1_1/trsv.def"
gds = "build/release_1_1/trsv.gds"

# MODES
# The 833 ps constraints of the 1.x releases.
[[mode]]
name = "func"
sdc = ["constraints/trsv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsv_shift.sdc"]

[frozen]
start = "build/eco/trsv.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the chip's top level keeps its floorplan and its view of the block, so release 1.0's pins, outline and placed cells stay"

# POWER
[power]
workload = "test=workload,cases=cases"

# RELEASED VIEWS
# Release 1.1's views as the top level read them, rebuilt by make views-1-1.
[[rebuilt]]
committed = "release/1.1/views/trsv.lef"
built = "build/views_1_1/trsv.lef"

[[rebuilt]]
committed = "release/1.1/views/trsv_slow.lib"
built = "build/views_1_1/trsv_slow.lib"

[[rebuilt]]
committed = "release/1.1/views/trsv_fast.lib"
built = "build/views_1_1/trsv_fast.lib"

[[rebuilt]]
committed = "release/1.1/views/trsv_func.sdc"
built = "build/views_1_1/trsv_func.sdc"

[[rebuilt]]
committed = "release/1.1/views/trsv_shift.sdc"
built = "build/views_1_1/trsv_shift.sdc"

[[rebuilt]]
committed = "release/1.1/views/scan_chains.txt"
built = "build/views_1_1/scan_chains.txt"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a bit at these write-data positions (DEADLINE, the widest, uses 15:0)"


# GOALS
# The deadline run's own figure: the solves that the bench saw overrun, which must equal the model's count.
[[goal]]
figure = "bench_overrun_solves"
min = 5
max = 5

# FAULTS
# Mutants of the deadline monitor, each caught by a bench run. The count's limit cannot be reached in a bench
# run, so its two mutants are caught by the unit test, which starts from a forced count.
[[fault]]
patch = "eco/1.1/faults/deadline_compare_strict.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/deadline_zero_monitors.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/overrun_kept_at_start.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/overrun_count_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/status_overrun_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/deadline_write_address.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/deadline_bit15_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/deadline_write_while_idle.patch"
fails = "bench"

[[fault]]
patch = "eco/1.1/faults/overrun_count_wraps.patch"
command = "make -C build/source_1_1 periphery-verilator-deadline"
says = "saturated count after another overrun"

[[fault]]
patch = "eco/1.1/faults/overrun_count_stops_early.patch"
command = "make -C build/source_1_1 periphery-verilator-deadline"
says = "count at its limit"
