// Item-queue bound of the gather, which the netlists do not keep as a module.
module trsv_gather_bound #(
  parameter int QUEUE_LIMIT = 5
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] q_count
);

  // The queue has six slots, and the Refill section of the specification shows that five are ever used.
  a_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    q_count <= 3'(QUEUE_LIMIT))
    else $fatal(1, "gather bound: item queue holds %0d items, more than %0d", q_count, QUEUE_LIMIT);

endmodule

bind trsv_gather trsv_gather_bound u_bound (.clk (clk), .rst_n (rst_n), .q_count (q_count));
