// Event counters and status on clk, with the clk side of the register-port crossing.
module vperm_csr (
  input  logic        clk,
  input  logic        rst_n,            // synchronized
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
  logic [31:0] uop_count;
  logic [31:0] replay_count;
  logic [31:0] read_value;

  // REQUEST CAPTURE
  vperm_sync u_req_sync (
    .clk (clk),
    .d   (csr_req),
    .q   (req_sync)
  );

  assign take = req_sync && !taken && !csr_ack;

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
  // A register write wins over an event in the same cycle, and that event is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_count <= 32'd0;
    end else if (perform && we_q && (addr_q == ADDR_UOP_COUNT)) begin
      uop_count <= wdata_q;
    end else if (uop_done_q) begin
      uop_count <= uop_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= 32'd0;
    end else if (perform && we_q && (addr_q == ADDR_REPLAY_COUNT)) begin
      replay_count <= wdata_q;
    end else begin
      replay_count <= replay_count + {26'd0, replay_q};
    end
  end

endmodule
