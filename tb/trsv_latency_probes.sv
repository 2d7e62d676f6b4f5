// Latency probes bound into the RTL's sequencer, register file, lanes and vector banks.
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
  input logic [9:0]  broadcast_unknown,
  input logic [31:0] broadcast_value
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
    int unknown;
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
        bank_due[broadcast_unknown] = 1'b1;
        row_writeback_cycle[broadcast_unknown] = cycle;
        row_writeback_time[broadcast_unknown] = $realtime;
        row_result[broadcast_unknown] = broadcast_value;
        bank_queue.push_back(int'(broadcast_unknown));
      end
    end

    // The bank probes take each write one edge after it, so a row still due two edges after its
    // writeback missed its cycle.
    while (bank_queue.size() != 0 && row_writeback_cycle[bank_queue[0]] + 2 <= cycle) begin
      unknown = bank_queue.pop_front();
      if (bank_due[unknown]) begin
        bank_due[unknown] = 1'b0;
        bank_failure($sformatf("unknown %0d not in its bank at the end of its writeback cycle at %0.3f ns",
                               unknown, row_writeback_time[unknown]));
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
    lane = path_number($sformatf("%m"), "g_lane[");
    if (lane < 0 || lane >= MAX_LANES) begin
      operand_failure($sformatf("no lane number in the probe path %m"));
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

// BANK WRITE
// A row's bank word must be written in its writeback cycle. The row leaves the destination list at its
// writeback, so a refill item that starts its bank read in the next cycle is not made pending and takes the
// bank word, and a bank read in the cycle of the write returns the old word.
module trsv_bank_probe (
  input logic        clk,
  input logic        write,
  input logic [6:0]  address,
  input logic [63:0] data,
  input logic [63:0] mask
);

  import trsv_latency_pkg::*;

  int          bank = -1;
  longint      cycle = 0;
  logic        write_q = 1'b0;
  logic [6:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;

  initial begin
    bank = path_number($sformatf("%m"), "g_bank[");
    if (bank < 0 || bank >= BANKS) begin
      bank_failure($sformatf("no bank number in the probe path %m"));
      bank = -1;
    end
    bank_probes++;
  end

  // The write sampled at the last edge is judged at this one, after the file probe has recorded every
  // writeback of its cycle.
  always @(posedge clk) begin
    longint written;
    int     cycles;
    int     unknown;
    written = cycle - 1;
    if (write_q === 1'b1 && bank >= 0) begin
      for (int half = 0; half < 2; half++) begin
        unknown = int'({address_q, 2'(bank), 1'(half)});
        if (mask_q[32 * half +: 32] === '1 && bank_due[unknown]) begin
          bank_due[unknown] = 1'b0;
          cycles = int'(written + 1 - row_read_cycle[unknown]);
          bank_rows++;
          bank_worst = cycles > bank_worst ? cycles : bank_worst;
          if (written != row_writeback_cycle[unknown]) begin
            bank_failure($sformatf("unknown %0d in its bank %0d cycles after its last operand read at %0.3f ns, in the file after %0d",
                                   unknown, cycles, row_read_time[unknown],
                                   row_writeback_cycle[unknown] + 1 - row_read_cycle[unknown]));
          end else if (data_q[32 * half +: 32] !== row_result[unknown]) begin
            bank_failure($sformatf("unknown %0d written to its bank as %h, but written back as %h at %0.3f ns",
                                   unknown, data_q[32 * half +: 32], row_result[unknown], row_writeback_time[unknown]));
          end
        end
      end
    end
    write_q <= write;
    address_q <= address;
    data_q <= data;
    mask_q <= mask;
    cycle++;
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
  .broadcast_unknown (broadcast_unknown),
  .broadcast_value   (broadcast_value)
);

bind trsv_lane trsv_operand_probe u_operand_probe (
  .clk       (clk),
  .enable    (enable),
  .operand_q (operand_q)
);

bind trsv_sram_vector trsv_bank_probe u_bank_probe (
  .clk     (clk),
  .write   (macro_write),
  .address (write_address),
  .data    (write_data),
  .mask    (write_mask)
);
