// Bench state that the memory-enable checks read.
package trsv_memory_pkg;

  logic idle = 1'b0;                        // block idle, as the idle monitor sees it at the ports
  logic test_mode = 1'b0;                   // copy of the test_mode pin

endpackage
