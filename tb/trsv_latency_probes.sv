// Latency probes bound into the RTL's sequencer, register file and lanes.
`timescale 1ns / 1ps

// INDEX REGISTER AND LAST BEATS
module trsv_index_probe #(
  parameter int LANES = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [63:0] word,                  // index word register
  input logic        issue,
  input logic        row_end,
  input logic [9:0]  row_unknown
);

  import trsv_latency_pkg::*;

  longint cycle = 0;
  int     rows_noted = 0;

  initial begin
    index_probes++;
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      sampled_index[l] <= word[5 * l +: 5];
    end

    // Rows cut by a reset or a new solve never write back.
    if (rst_n !== 1'b1 || start === 1'b1) begin
      if (rows_noted != 0) begin
        row_open = '{default: 1'b0};
        rows_noted = 0;
      end
    end else if (issue === 1'b1 && row_end === 1'b1) begin
      if (row_open[row_unknown]) begin
        result_failure($sformatf("unknown %0d ends a second row before the first wrote back", row_unknown));
      end else begin
        rows_noted++;
      end
      row_open[row_unknown] = 1'b1;
      row_read_cycle[row_unknown] = cycle;
      row_read_time[row_unknown] = $realtime;
    end
    cycle++;
  end

endmodule

// FILE CONTENTS AND WRITEBACK
module trsv_file_probe #(
  parameter int LANES = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        window,
  input logic [31:0] value [64],
  input logic        broadcast_valid,
  input logic [9:0]  broadcast_unknown
);

  import trsv_latency_pkg::*;

  longint cycle = 0;

  initial begin
    file_probes++;
    lanes = LANES;
  end

  // A result written back in cycle w is readable from cycle w + 1, by the file's entries and by a bank read.
  always @(posedge clk) begin
    int cycles;
    sampled_file <= value;
    sampled_window <= window;

    if (rst_n === 1'b1 && broadcast_valid === 1'b1) begin
      if (!row_open[broadcast_unknown]) begin
        result_failure($sformatf("unknown %0d written back with no last beat on record", broadcast_unknown));
      end else begin
        cycles = int'(cycle + 1 - row_read_cycle[broadcast_unknown]);
        row_open[broadcast_unknown] = 1'b0;
        rows++;
        if (cycles > worst) begin
          worst = cycles;
          worst_unknown = int'(broadcast_unknown);
          worst_time = row_read_time[broadcast_unknown];
        end
        if (cycles > RESULT_LIMIT) begin
          result_failure($sformatf("unknown %0d readable %0d cycles after its last operand read at %0.3f ns, limit %0d",
                                   broadcast_unknown, cycles, row_read_time[broadcast_unknown], RESULT_LIMIT));
        end
      end
    end
    cycle++;
  end

endmodule

// OPERAND REGISTER
// The lane number comes from the instance path, because the lane module has no parameter that gives it.
module trsv_operand_probe (
  input logic        clk,
  input logic        enable,
  input logic [31:0] operand_q
);

  import trsv_latency_pkg::*;

  int   lane = -1;
  logic captured = 1'b0;

  initial begin
    string path;
    int    at;
    path = $sformatf("%m");
    at = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        at = i + 7;
      end
    end
    if (at < 0 || $sscanf(path.substr(at, path.len() - 1), "%d", lane) != 1 || lane < 0 || lane >= MAX_LANES) begin
      operand_failure($sformatf("no lane number in the probe path %s", path));
      lane = -1;
    end
    operand_probes++;
  end

  // The lane captured in the cycle before, so its register must hold the entry that the index register
  // selected in that cycle.
  always @(posedge clk) begin
    logic [31:0] expected;
    logic [4:0]  index;
    if (captured === 1'b1 && lane >= 0) begin
      index = sampled_index[lane];
      expected = sampled_file[{sampled_window, index}];
      operand_reads++;
      if (operand_q !== expected) begin
        operand_failure($sformatf("lane %0d operand %h, but window %0d entry %0d held %h one cycle before",
                                  lane, operand_q, sampled_window, index, expected));
      end
    end
    captured <= enable;
  end

endmodule

bind trsv_sequencer trsv_index_probe #(
  .LANES (LANES)
) u_index_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .word        (word),
  .issue       (issue),
  .row_end     (row_end),
  .row_unknown (dest ? mark_unknown : open_unknown[parity])
);

bind trsv_regfile trsv_file_probe #(
  .LANES (LANES)
) u_file_probe (
  .clk               (clk),
  .rst_n             (rst_n),
  .window            (window),
  .value             (value),
  .broadcast_valid   (broadcast_valid),
  .broadcast_unknown (broadcast_unknown)
);

bind trsv_lane trsv_operand_probe u_operand_probe (
  .clk       (clk),
  .enable    (enable),
  .operand_q (operand_q)
);
