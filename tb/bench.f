rtl/trsv_accumulator.sv
rtl/trsv_adder_tree.sv
rtl/trsv_clock_gate.sv
rtl/trsv_csr.sv
rtl/trsv_factor_load.sv
rtl/trsv_fp_add.sv
rtl/trsv_fp_mul.sv
rtl/trsv_gather.sv
rtl/trsv_lane.sv
rtl/trsv_regfile.sv
rtl/trsv_regport.sv
rtl/trsv_sequencer.sv
rtl/trsv_sram_block.sv
rtl/trsv_sram_index.sv
rtl/trsv_sram_value.sv
rtl/trsv_sram_vector.sv
rtl/trsv_sync.sv
rtl/trsv_vector_io.sv
rtl/trsv.sv
tb/models/trsv_memory_quiet.sv
tb/models/trsv_single_port_model.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_128x64.sv
tb/trsv_latency_pkg.sv
tb/trsv_latency_probes.sv
tb/trsv_reg_host.sv
tb/trsv_port_checks.sv
tb/trsv_memory_pkg.sv
tb/trsv_idle_monitor.sv
tb/trsv_gather_bound.sv
tb/trsv_tb.sv
