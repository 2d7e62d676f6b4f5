// Register-port host for the testbench, four-phase handshake on reg_clk.
`timescale 1ns / 1ps

module trsv_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_LIMIT = 100;           // reg_clk cycles

  int          launched = 0;                // requests raised since both resets, gives the toggle parity
  int          faults = 0;
  logic        busy = 1'b0;
  logic        done = 1'b0;                 // last access acknowledged, not dropped by reg_rst_n
  logic [31:0] result = '0;                 // read data of the last access
  logic        pending = 1'b0;
  logic        request_held;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Both resets together clear the toggles, so the parity starts again.
  function automatic void restart_count();
    launched = 0;
  endfunction

  function automatic void fault(input string message);
    faults++;
    $display("%0.3f ns: register port: %s", $realtime, message);
  endfunction

  // Posts an access and returns at once. busy falls when it is done or aborted.
  function automatic void start(input logic write, input logic [11:0] address, input logic [31:0] data);
    request_held = 1'b0;
    request_write = write;
    request_address = address;
    request_data = data;
    busy = 1'b1;
    pending = 1'b1;
  endfunction

  // The same, but the request is raised even while reg_rst_n is low and is held through the reset.
  function automatic void start_in_reset(input logic write, input logic [11:0] address, input logic [31:0] data);
    start(write, address, data);
    request_held = 1'b1;
  endfunction

  // Every access runs in this one process, which keeps the simulator from copying the
  // handshake into each caller.
  initial begin
    forever begin
      wait (pending);
      access(request_write, request_address, request_data, request_held);
      pending = 1'b0;
      busy = 1'b0;
    end
  end

  // ONE ACCESS
  // The request is dropped at the first falling edge that sees reg_rst_n low, as a host in the
  // same reset would do, and the access then counts as aborted. A held request ignores the reset.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic held);
    int waited;

    done = 1'b0;
    result = '0;
    @(negedge reg_clk);

    waited = 0;
    while ((reg_ack || (!reg_rst_n && !held)) && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == ACK_LIMIT) begin
      fault($sformatf("reg_ack still high before access to %03h", address));
    end

    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    launched++;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && (reg_rst_n || held) && waited < ACK_LIMIT);

    if (!reg_rst_n && reg_ack) begin
      fault($sformatf("reg_ack for %s of %03h while reg_rst_n is low", write ? "write" : "read", address));
    end else if (reg_rst_n && !reg_ack) begin
      fault($sformatf("no reg_ack for %s of %03h after %0d cycles", write ? "write" : "read", address, ACK_LIMIT));
    end else if (reg_rst_n) begin
      done = 1'b1;
      result = reg_rdata;
      if (write && reg_rdata != '0) begin
        fault($sformatf("write of %03h returned reg_rdata %08h, expected 0", address, reg_rdata));
      end

      // The request is held up to two cycles longer, in turn, and reg_ack must stay with it.
      repeat (launched % 3) begin
        @(negedge reg_clk);
      end
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = '0;

    waited = 0;
    while (reg_ack && reg_rst_n && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == ACK_LIMIT) begin
      fault($sformatf("reg_ack stays high after access to %03h", address));
    end
  endtask

endmodule
