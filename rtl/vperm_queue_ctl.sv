// Control of a three-entry input queue; the spine and every partition keep identical copies.
module vperm_queue_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,               // valid and ready on the bus
  input  logic       pop,
  output logic [1:0] wr,                 // entry written by a take
  output logic [1:0] rd,                 // head entry
  output logic [1:0] rd_next,            // head entry after this cycle's pop
  output logic       present,            // head entry holds a beat
  output logic       aged,               // and held it in the previous cycle already
  output logic       second,             // entry behind the head holds a beat
  output logic [1:0] count
);

  logic [2:0] valid;
  logic [2:0] seen;
  logic [1:0] behind;

  assign rd_next = !pop ? rd : (rd == 2'd2) ? 2'd0 : rd + 2'd1;
  assign behind = (rd == 2'd2) ? 2'd0 : rd + 2'd1;
  assign present = valid[rd];
  assign aged = valid[rd] & seen[rd];
  assign second = valid[behind];
  assign count = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      seen <= '0;
      wr <= '0;
      rd <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (take && wr == 2'(e)) begin
          valid[e] <= 1'b1;
        end else if (pop && rd == 2'(e)) begin
          valid[e] <= 1'b0;
        end
        seen[e] <= valid[e] & ~(pop && rd == 2'(e));
      end
      if (take) begin
        wr <= (wr == 2'd2) ? 2'd0 : wr + 2'd1;
      end
      rd <= rd_next;
    end
  end

endmodule
