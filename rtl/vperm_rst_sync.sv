// Reset synchronizer with synchronous assertion and release.
module vperm_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Plain flops, because ASAP7 scan flops have no asynchronous reset. Assertion therefore also
  // takes two clock edges, and the clock must run while the reset is held.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
