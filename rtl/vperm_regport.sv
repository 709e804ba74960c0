// Register port on rp_clk with its own registers, the sensor interface and the request side of the clk crossing.
module vperm_regport (
  input  logic        rp_clk,
  input  logic        rp_rst_n,    // synchronized
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  output logic        csr_req,
  output logic        csr_we,
  output logic [1:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  output logic        ts_en,
  output logic [7:0]  ts_thr,
  input  logic [7:0]  ts_code,
  input  logic        ts_alarm     // asynchronous
);

  localparam logic [31:0] ID_VALUE = 32'h5650_4D01;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_TS_CTRL = 8'h02;
  localparam logic [7:0] ADDR_TS_DATA = 8'h03;

  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    RELEASE
  } state_t;

  state_t state;
  logic req_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;
  logic ack_sync;
  logic alarm_sync;
  logic [7:0] code_q;
  logic [31:0] scratch;
  logic [8:0] ts_ctrl;
  logic start;
  logic clk_side;
  logic [31:0] local_rdata;

  // INPUT REGISTERS
  // req_q is held low in reset, so an access starts no earlier than the third rp_clk edge after
  // the port reset rises, and rp_ack stays low for three full cycles. The request fields are
  // loaded in every state but CROSS, so they stay frozen as the bundled data of the clk crossing.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= rp_req;
    end
  end

  always_ff @(posedge rp_clk) begin
    if (state != CROSS) begin
      we_q <= rp_we;
      addr_q <= rp_addr;
      wdata_q <= rp_wdata;
    end
  end

  assign csr_we = we_q;
  assign csr_addr = addr_q[1:0];
  assign csr_wdata = wdata_q;

  // ACCESS CONTROL
  vperm_sync u_ack_sync (
    .clk (rp_clk),
    .d   (csr_ack),
    .q   (ack_sync)
  );

  assign start = (state == IDLE) && req_q;
  assign clk_side = (addr_q >= 8'h10) && (addr_q <= 8'h12);

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      state <= IDLE;
      csr_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && clk_side && !ack_sync) begin
            state <= CROSS;
            csr_req <= 1'b1;
          end else if (start && !clk_side) begin
            state <= RELEASE;
          end
        end
        CROSS: begin
          if (ack_sync) begin
            state <= RELEASE;
            csr_req <= 1'b0;
          end
        end
        default: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // LOCAL REGISTERS
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      scratch <= 32'd0;
      ts_ctrl <= 9'd0;
    end else if (start && we_q) begin
      if (addr_q == ADDR_SCRATCH) begin
        scratch <= wdata_q;
      end
      if (addr_q == ADDR_TS_CTRL) begin
        ts_ctrl <= wdata_q[8:0];
      end
    end
  end

  assign ts_en = ts_ctrl[8];
  assign ts_thr = ts_ctrl[7:0];

  // SENSOR READING
  // The code is timed to rp_clk at the sensor's pins, and the alarm is asynchronous.
  always_ff @(posedge rp_clk) begin
    code_q <= ts_code;
  end

  vperm_sync u_alarm_sync (
    .clk (rp_clk),
    .d   (ts_alarm),
    .q   (alarm_sync)
  );

  always_comb begin
    case (addr_q)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_SCRATCH: local_rdata = scratch;
      ADDR_TS_CTRL: local_rdata = {23'd0, ts_ctrl};
      ADDR_TS_DATA: local_rdata = {23'd0, alarm_sync, code_q};
      default: local_rdata = 32'd0;
    endcase
  end

  // ACKNOWLEDGE AND READ DATA
  // rp_rdata is zero outside the acknowledge cycle of a read.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_ack <= 1'b0;
      rp_rdata <= 32'd0;
    end else if (start && !clk_side) begin
      rp_ack <= 1'b1;
      rp_rdata <= we_q ? 32'd0 : local_rdata;
    end else if ((state == CROSS) && ack_sync) begin
      rp_ack <= 1'b1;
      rp_rdata <= we_q ? 32'd0 : csr_rdata;
    end else begin
      rp_ack <= 1'b0;
      rp_rdata <= 32'd0;
    end
  end

endmodule
