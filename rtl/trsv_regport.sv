// Register-port side of the handshake crossing, on reg_clk.
module trsv_regport (
  input  logic        reg_clk,
  input  logic        rst_reg_n,
  input  logic        rst_in_reg_n,

  // HOST
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  // RESPONSE TOGGLE
  logic response_seen;
  logic agree;
  logic both_reset;

  trsv_sync u_response_sync (
    .clk (reg_clk),
    .d   (response_toggle),
    .q   (response_seen)
  );

  assign agree = response_seen == request_toggle;
  assign both_reset = ~rst_reg_n & ~rst_in_reg_n;

  // ACCEPT
  // The host holds reg_we, reg_addr and reg_wdata with reg_req, so the request registers take them
  // straight from the pins and serve as the pin registers.
  logic waiting;                            // an accepted access has not been answered
  logic accept;
  logic answer;

  assign accept = rst_reg_n & reg_req & ~reg_ack & ~waiting & agree;
  assign answer = waiting & agree;

  always_ff @(posedge reg_clk) begin
    if (both_reset) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (accept) begin
      request_toggle <= ~request_toggle;
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  // An answer that finds the request dropped, as after a host reset, completes without reg_ack.
  always_ff @(posedge reg_clk) begin
    if (!rst_reg_n) begin
      waiting <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      waiting <= (waiting & ~agree) | accept;
      reg_ack <= reg_ack ? reg_req : answer & reg_req;
      if (answer) begin
        reg_rdata <= response_data;
      end
    end
  end

  // ASSERTIONS
  request_moves_only_on_accept: assert property (
    @(posedge reg_clk) $changed(request_toggle) |-> $past(accept) || $past(both_reset)
  );

  request_held_while_waiting: assert property (
    @(posedge reg_clk) disable iff (both_reset)
    $past(waiting) |-> $stable(request_toggle) && $stable(request_write) && $stable(request_address)
                       && $stable(request_data)
  );

  ack_only_on_matching_toggle: assert property (
    @(posedge reg_clk) $rose(reg_ack) |-> $past(waiting) && $past(agree) && $past(rst_reg_n)
  );

  ack_never_in_reset: assert property (
    @(posedge reg_clk) !$past(rst_reg_n) |-> !reg_ack
  );

endmodule
