// Event counters and status on clk, with the clk side of the register-port crossing.
module vperm_csr (
  input  logic        clk,
  input  logic        rst_n,            // synchronized
  input  logic        rp_rst_n,         // rp_rst_n port, synchronized to clk
  input  logic        csr_req,          // from rp_clk
  input  logic        csr_we,           // held while csr_req is high
  input  logic [1:0]  csr_addr,         // held while csr_req is high
  input  logic [31:0] csr_wdata,        // held while csr_req is high
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        uop_done,
  input  logic [5:0]  replay,
  input  logic        busy,
  input  logic        gather_active
);

  localparam logic [1:0] ADDR_UOP_COUNT = 2'd0;
  localparam logic [1:0] ADDR_REPLAY_COUNT = 2'd1;
  localparam logic [1:0] ADDR_STATUS = 2'd2;

  logic req_sync;
  logic take;
  logic taken;
  logic perform;
  logic we_q;
  logic [1:0] addr_q;
  logic [31:0] wdata_q;
  logic uop_done_q;
  logic [5:0] replay_q;
  logic [15:0] uop_low;
  logic [15:0] uop_high;
  logic        uop_carry;               // owed to uop_high
  logic [15:0] replay_low;
  logic [15:0] replay_high;
  logic        replay_carry;            // owed to replay_high
  logic [16:0] uop_low_sum;
  logic [16:0] replay_low_sum;
  logic [31:0] uop_count;
  logic [31:0] replay_count;
  logic [31:0] read_value;

  // REQUEST CAPTURE
  vperm_sync u_req_sync (
    .clk (clk),
    .d   (csr_req),
    .q   (req_sync)
  );

  // No request is taken while the rp_clk side is in reset, since its request and held fields
  // are not reset until its synchronizer has seen the reset.
  assign take = req_sync && rp_rst_n && !taken && !csr_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      we_q <= csr_we;
      addr_q <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  // An access taken in the cycle before rst_n falls is dropped here and taken again after reset.
  assign perform = taken && rst_n;

  // ACKNOWLEDGE
  // The acknowledge is cleared by the request falling, not by rst_n. An access performed just
  // before a clk reset is then still acknowledged once, and the read data it returns cannot
  // change while the rp_clk side samples it.
  always_ff @(posedge clk) begin
    csr_ack <= req_sync && (csr_ack || perform);
  end

  always_comb begin
    case (addr_q)
      ADDR_UOP_COUNT: read_value = uop_count;
      ADDR_REPLAY_COUNT: read_value = replay_count;
      ADDR_STATUS: read_value = {30'd0, gather_active, busy};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      csr_rdata <= read_value;
    end
  end

  // EVENT INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_done_q <= 1'b0;
      replay_q <= 6'd0;
    end else begin
      uop_done_q <= uop_done;
      replay_q <= replay;
    end
  end

  // COUNTERS
  // Each count is kept as two 16-bit halves, and the carry out of the low half reaches the high
  // half one cycle later, to keep the 32-bit add out of one cycle. The count seen by a read adds
  // the carry still owed, so reads stay exact. A register write wins over an event in the same
  // cycle, and that event is not counted.
  assign uop_low_sum = {1'b0, uop_low} + {16'd0, uop_done_q};
  assign replay_low_sum = {1'b0, replay_low} + {11'd0, replay_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_low <= 16'd0;
      uop_high <= 16'd0;
      uop_carry <= 1'b0;
    end else if (perform && we_q && (addr_q == ADDR_UOP_COUNT)) begin
      uop_low <= wdata_q[15:0];
      uop_high <= wdata_q[31:16];
      uop_carry <= 1'b0;
    end else begin
      uop_low <= uop_low_sum[15:0];
      uop_high <= uop_high + {15'd0, uop_carry};
      uop_carry <= uop_low_sum[16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_low <= 16'd0;
      replay_high <= 16'd0;
      replay_carry <= 1'b0;
    end else if (perform && we_q && (addr_q == ADDR_REPLAY_COUNT)) begin
      replay_low <= wdata_q[15:0];
      replay_high <= wdata_q[31:16];
      replay_carry <= 1'b0;
    end else begin
      replay_low <= replay_low_sum[15:0];
      replay_high <= replay_high + {15'd0, replay_carry};
      replay_carry <= replay_low_sum[16];
    end
  end

  assign uop_count = {uop_high + {15'd0, uop_carry}, uop_low};
  assign replay_count = {replay_high + {15'd0, replay_carry}, replay_low};

endmodule
