`verilator_config

// Kit cell and memory models
lint_off -file "*asap7sc7p5t_*"
lint_off -file "*fakeram*"

// Bits that the interface ignores
lint_off -rule UNUSEDSIGNAL -file "*rtl/trsv_vector_io.sv" -match "*bxi_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trsv_csr.sv" -match "*request_data*"
