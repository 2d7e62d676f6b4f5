// Operand file of two 32-entry windows, each entry with a tag, a valid bit and a pending bit.
module trsv_regfile #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  // READ PORTS
  input  logic             window_load,
  input  logic             window_next,
  output logic             window,
  input  logic [4:0]       read_index [LANES],
  output logic [31:0]      read_value [LANES],
  output logic [LANES-1:0] read_valid,
  output logic [LANES-1:0] read_pending,

  // MARK
  input  logic [4:0]       mark_entry,
  input  logic             mark_enable,
  output logic [9:0]       mark_unknown,

  // BROADCAST
  input  logic             broadcast_valid,
  input  logic [9:0]       broadcast_unknown,
  input  logic [31:0]      broadcast_value,

  // REFILL WRITES
  input  logic [1:0]       write_enable,
  input  logic [5:0]       write_entry [2],
  input  logic [9:0]       write_unknown [2],
  input  logic [31:0]      write_value [2],
  input  logic [1:0]       write_pending
);

  localparam int ENTRIES = 64;
  localparam int WINDOW = 32;

  // ENTRY STATE
  logic [31:0]        value [ENTRIES];
  logic [9:0]         tag [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pending;

  // ACTIVE WINDOW
  // The window bit is kept in one copy per four entries, because a single register would drive some
  // 1,400 select inputs.
  localparam int COPIES = 8;

  logic [COPIES-1:0] window_copy;
  logic [31:0]       active_value [WINDOW];
  logic [9:0]        active_tag [WINDOW];
  logic [WINDOW-1:0] active_valid;
  logic [WINDOW-1:0] active_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_copy <= '0;
    end else if (window_load) begin
      window_copy <= {COPIES{window_next}};
    end
  end

  assign window = window_copy[0];

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      active_value[e] = window_copy[e / 4] ? value[WINDOW + e] : value[e];
      active_tag[e] = window_copy[e / 4] ? tag[WINDOW + e] : tag[e];
      active_valid[e] = window_copy[e / 4] ? valid[WINDOW + e] : valid[e];
      active_pending[e] = window_copy[e / 4] ? pending[WINDOW + e] : pending[e];
    end
  end

  // READ MUXES
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_value[l] = active_value[read_index[l]];
      read_valid[l] = active_valid[read_index[l]];
      read_pending[l] = active_pending[read_index[l]];
    end
  end

  assign mark_unknown = active_tag[mark_entry];

  // WRITE PORTS
  // A refill write takes the mark and broadcast of its own cycle, compared with the unknown it brings.
  logic [1:0]  port_mark;
  logic [1:0]  port_broadcast;
  logic [31:0] port_value [2];
  logic [1:0]  port_pending;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_mark[p] = mark_enable && write_unknown[p] == mark_unknown;
      port_broadcast[p] = broadcast_valid && write_unknown[p] == broadcast_unknown;
      port_value[p] = port_broadcast[p] ? broadcast_value : write_value[p];
      port_pending[p] = port_mark[p] || (write_pending[p] && !port_broadcast[p]);
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0] write_hit [2];
  logic [ENTRIES-1:0] broadcast_hit;
  logic [ENTRIES-1:0] mark_hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        gated_clk;
    logic [31:0] entry_value;
    logic [9:0]  entry_tag;

    assign value[e] = entry_value;
    assign tag[e] = entry_tag;

    assign write_hit[0][e] = write_enable[0] && write_entry[0] == 6'(e);
    assign write_hit[1][e] = write_enable[1] && write_entry[1] == 6'(e);
    assign broadcast_hit[e] = broadcast_valid && valid[e] && tag[e] == broadcast_unknown;
    assign mark_hit[e] = mark_enable && valid[e] && tag[e] == mark_unknown;

    trsv_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[0][e] || write_hit[1][e] || broadcast_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (write_hit[0][e]) begin
        entry_value <= port_value[0];
        entry_tag <= write_unknown[0];
      end else if (write_hit[1][e]) begin
        entry_value <= port_value[1];
        entry_tag <= write_unknown[1];
      end else begin
        entry_value <= broadcast_value;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid[e] <= 1'b0;
        pending[e] <= 1'b0;
      end else if (write_hit[0][e]) begin
        valid[e] <= 1'b1;
        pending[e] <= port_pending[0];
      end else if (write_hit[1][e]) begin
        valid[e] <= 1'b1;
        pending[e] <= port_pending[1];
      end else begin
        pending[e] <= mark_hit[e] || (pending[e] && !broadcast_hit[e]);
      end
    end

    // HAZARD INVARIANTS
    // Every copy of an unknown is marked at its row's first beat, so a broadcast finds it pending and a
    // mark finds it ready.
    a_broadcast_pending : assert property (@(posedge clk) disable iff (!rst_n || clear)
      broadcast_hit[e] && !write_hit[0][e] && !write_hit[1][e] |-> pending[e]);
    a_mark_ready : assert property (@(posedge clk) disable iff (!rst_n || clear)
      mark_hit[e] && !write_hit[0][e] && !write_hit[1][e] |-> !pending[e]);
  end

  a_write_ports_apart : assert property (@(posedge clk) disable iff (!rst_n)
    write_enable == 2'b11 |-> write_entry[0] != write_entry[1]);
  for (genvar p = 0; p < 2; p++) begin : g_port_check
    a_port_mark_ready : assert property (@(posedge clk) disable iff (!rst_n)
      write_enable[p] && port_mark[p] |-> !write_pending[p]);
    a_port_broadcast_pending : assert property (@(posedge clk) disable iff (!rst_n)
      write_enable[p] && port_broadcast[p] |-> write_pending[p]);
  end

endmodule
