include = "signoff/trsv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/trsv.v"
def = "build/final/trsv.def"
gds = "build/views/trsv.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trsv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsv_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins, each synchronized by two flops in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the flops so that scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_toggle", "u_csr.response_toggle"]
reason = "register-port handshake toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_data"]
reason = "request held from the toggle's change until the response returns; taken when the synchronized request toggle differs from the last one seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data"]
reason = "read data written with the response toggle and held until the next request; taken when the synchronized response toggle equals the request toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after the floorplan"

# POWER
[power]
workload = "test=workload"
