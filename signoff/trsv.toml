include = ["signoff/trsv.limits.toml", "signoff/trsv.common.toml"]
design = "design.json"
patience = 3

# RELEASE 1.0
# The layout as frozen, which every later release starts from. Modes, macros, crossings, scan and the
# structure allowances common to every release stand in the included file.
[files]
synth = "build/synth/trsv.v"
def = "build/eco/trsv.def"
gds = "build/release_1_0/trsv.gds"

# MODES
# The 833 ps constraints of the 1.x releases.
[[mode]]
name = "func"
sdc = ["constraints/trsv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsv_shift.sdc"]

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a bit at these write-data positions (LOAD uses 10:0 and 13:12)"
