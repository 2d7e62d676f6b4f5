// Shared state of the latency probes that the testbench binds into the sequencer, register file, lanes and banks.
`timescale 1ns / 1ps

package trsv_latency_pkg;

  localparam int RESULT_LIMIT = 15;         // cycles, last operand read to result readable
  localparam int MAX_LANES    = 8;
  localparam int BANKS        = 4;
  localparam int ENTRIES      = 64;
  localparam int UNKNOWNS     = 1024;
  localparam int REPORT_LIMIT = 8;          // failures printed per check

  // PROBES BOUND
  // No probe is bound in a netlist, where the modules are flattened away.
  int index_probes = 0;
  int file_probes = 0;
  int operand_probes = 0;
  int bank_probes = 0;
  int lanes = 0;

  // REGISTER-FILE READ
  // Sampled at every clk edge, for the operand probes to compare one edge later.
  logic [4:0]  sampled_index [MAX_LANES];
  logic        sampled_window;
  logic [31:0] sampled_file [ENTRIES];
  longint      operand_reads = 0;
  int          operand_failures = 0;

  // ROW RESULTS
  bit          row_open [UNKNOWNS];
  longint      row_read_cycle [UNKNOWNS];
  realtime     row_read_time [UNKNOWNS];
  int          rows = 0;
  int          worst = 0;
  int          worst_unknown = 0;
  realtime     worst_time = 0.0;
  int          result_failures = 0;

  // BANK WRITES
  // Rows written back to the file whose bank word is still due, oldest first.
  int          bank_queue [$];
  bit          bank_due [UNKNOWNS];
  longint      row_writeback_cycle [UNKNOWNS];
  realtime     row_writeback_time [UNKNOWNS];
  logic [31:0] row_result [UNKNOWNS];
  int          bank_rows = 0;
  int          bank_worst = 0;
  int          bank_failures = 0;

  // The number that follows key in a probe's instance path, or -1.
  function automatic int path_number(input string path, input string key);
    int at = -1;
    int number;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        at = i + key.len();
      end
    end
    if (at < 0 || at >= path.len() || $sscanf(path.substr(at, path.len() - 1), "%d", number) != 1) begin
      return -1;
    end
    return number;
  endfunction

  function automatic void operand_failure(input string message);
    operand_failures++;
    if (operand_failures <= REPORT_LIMIT) begin
      $display("%0.3f ns: ERROR [operand read] %s", $realtime, message);
    end
  endfunction

  function automatic void result_failure(input string message);
    result_failures++;
    if (result_failures <= REPORT_LIMIT) begin
      $display("%0.3f ns: ERROR [result bound] %s", $realtime, message);
    end
  endfunction

  function automatic void bank_failure(input string message);
    bank_failures++;
    if (bank_failures <= REPORT_LIMIT) begin
      $display("%0.3f ns: ERROR [bank write] %s", $realtime, message);
    end
  endfunction

  // END OF RUN
  // Prints the run's worst row as FIGURE result_cycles and returns the failures of the three checks.
  function automatic int finish();
    int probes_failed = 0;
    if (index_probes + file_probes + operand_probes + bank_probes == 0) begin
      $display("latency probes not bound: result_cycles comes from the chains run alone");
      return 0;
    end
    if (index_probes != 1 || file_probes != 1 || operand_probes != lanes || bank_probes != BANKS) begin
      $display("ERROR [latency probes] bound %0d index, %0d file, %0d operand and %0d bank probes for %0d lanes",
               index_probes, file_probes, operand_probes, bank_probes, lanes);
      probes_failed = 1;
    end

    $display("operand reads: %0d lane operands checked, each one cycle after its registered index", operand_reads);
    if (operand_reads == 0) begin
      operand_failure("no operand read was checked");
    end

    if (rows == 0) begin
      result_failure("no row result was measured");
    end else begin
      $display("row results: %0d rows, worst %0d cycles, unknown %0d with its last operand read at %0.3f ns",
               rows, worst, worst_unknown, worst_time);
      $display("FIGURE result_cycles %0d", worst);
    end

    if (bank_rows != rows) begin
      bank_failure($sformatf("%0d rows written back to the file, %0d of them found in their banks", rows, bank_rows));
    end else if (rows != 0) begin
      $display("bank writes: %0d rows, worst %0d cycles", bank_rows, bank_worst);
    end
    return probes_failed + operand_failures + result_failures + bank_failures;
  endfunction

endpackage
