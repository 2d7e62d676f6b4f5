# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/trsv_memory_quiet.sv", "tb/models/trsv_single_port_model.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/trsv_memory_quiet.sv", "tb/models/trsv_single_port_model.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/trsv_memory_quiet.sv", "tb/models/trsv_single_port_model.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/trsv_memory_quiet.sv", "tb/models/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins, each synchronized by two flops in both clock domains"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["bxo_data[42]", "bxo_data[43]", "bxo_data[44]", "bxo_data[45]", "bxo_data[46]", "bxo_data[47]", "bxo_data[48]", "bxo_data[49]", "bxo_data[50]", "bxo_data[51]", "bxo_data[52]", "bxo_data[53]", "bxo_data[54]", "bxo_data[55]", "bxo_data[56]", "bxo_data[57]", "bxo_data[58]", "bxo_data[59]", "bxo_data[60]", "bxo_data[61]", "bxo_data[62]", "bxo_data[63]"]
reason = "exchange-out bits 63:42 are zero by the interface's format"

[[allow]]
what = "unread_input"
names = ["bxi_data[42]", "bxi_data[43]", "bxi_data[44]", "bxi_data[45]", "bxi_data[46]", "bxi_data[47]", "bxi_data[48]", "bxi_data[49]", "bxi_data[50]", "bxi_data[51]", "bxi_data[52]", "bxi_data[53]", "bxi_data[54]", "bxi_data[55]", "bxi_data[56]", "bxi_data[57]", "bxi_data[58]", "bxi_data[59]", "bxi_data[60]", "bxi_data[61]", "bxi_data[62]", "bxi_data[63]"]
reason = "exchange-in bits 63:42 are ignored by the interface's format"

# RETIMED REGISTERS
[[retimed]]
registers = ["u_gather.q_pos*", "u_gather.s_pos*"]
reason = "the register-by-register comparison finds next-state differences in the item queue's and prefetch slots' position bits (q_pos gains an enable in synthesis); the equivalence job (make equivalence), which compares the netlist with registers unpaired, proves the synthesized and routed netlists equal to the RTL at every output and macro pin"
