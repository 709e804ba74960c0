// Four-state check of vperm after both resets: no unknown control output, and counters at 0.
`timescale 1ns / 1ps

module vperm_xcheck_tb;

  localparam int UOPS = 8;
  localparam int OPERAND_BEATS = 16;
  localparam int INDEX_BEATS = 11;
  localparam int VECTOR_WRITES = 5;
  localparam int REDUCTIONS = 1;
  localparam int TIMEOUT_CYCLES = 3000;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic rp_clk;
  logic rp_rst_n;
  logic scan_en;
  logic [36:0] scan_in;
  logic [36:0] scan_out;
  logic uop_valid;
  logic uop_ready;
  logic [63:0] uop_data;
  logic op_valid;
  logic op_ready;
  logic [1023:0] op_data;
  logic ix_valid;
  logic ix_ready;
  logic [383:0] ix_index;
  logic [31:0] ix_mask;
  logic res_valid;
  logic [1023:0] res_data;
  logic [31:0] res_we;
  logic [4:0] res_beat;
  logic res_last;
  logic red_valid;
  logic [63:0] red_data;
  logic ts_alarm;
  logic rp_req;
  logic rp_we;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;

  vperm dut (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .uop_valid(uop_valid),
    .uop_ready(uop_ready),
    .uop_data(uop_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .ix_valid(ix_valid),
    .ix_ready(ix_ready),
    .ix_index(ix_index),
    .ix_mask(ix_mask),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_we(res_we),
    .res_beat(res_beat),
    .res_last(res_last),
    .red_valid(red_valid),
    .red_data(red_data),
    .ts_alarm(ts_alarm),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata)
  );

  // MICRO-OPS
  // LOAD group 0 (LMUL 1), SLIDEUP by 3, masked SLIDEDOWN by 33, GATHER from group 0,
  // COMPRESS, masked REDMAX, a reserved opcode, and a COMPRESS that fills its only result beat
  // from its first source beat and closes with an empty write.
  logic [63:0] uops [UOPS];
  initial begin
    uops[0] = {16'd0, 16'd0, 5'd0, 11'd128, 5'd0, 1'b0, 2'd0, 1'b0, 2'd0, 1'b0, 4'd0};
    uops[1] = {16'd0, 16'd3, 5'd0, 11'd128, 5'd0, 1'b0, 2'd0, 1'b0, 2'd0, 1'b0, 4'd1};
    uops[2] = {16'd0, 16'd33, 5'd0, 11'd100, 5'd0, 1'b0, 2'd0, 1'b1, 2'd0, 1'b0, 4'd2};
    uops[3] = {16'd0, 16'd0, 5'd0, 11'd64, 5'd0, 1'b0, 2'd0, 1'b0, 2'd0, 1'b0, 4'd3};
    uops[4] = {16'd0, 16'd0, 5'd0, 11'd40, 5'd0, 1'b0, 2'd0, 1'b0, 2'd0, 1'b0, 4'd4};
    uops[5] = {16'd0, 16'd0, 5'd0, 11'd20, 5'd0, 1'b0, 2'd0, 1'b1, 2'd0, 1'b0, 4'd10};
    uops[6] = {16'd0, 16'd0, 5'd0, 11'd9, 5'd0, 1'b0, 2'd0, 1'b0, 2'd0, 1'b0, 4'd7};
    uops[7] = {16'd0, 16'd0, 5'd0, 11'd64, 5'd0, 1'b0, 2'd0, 1'b0, 2'd0, 1'b0, 4'd4};
  end

  // Operand beats: 4 for the LOAD, 4 for the slide-up, 3 for the slide-down (source beats 1
  // to 3), 2 for the compress, 1 for the reduction and 2 for the last compress
  function automatic logic [1023:0] operand(input int ordinal);
    logic [1023:0] beat;
    for (int g = 0; g < 32; g++) begin
      beat[32*g +: 32] = 32'h0101_0101 * (ordinal + 1) + 32'(g) * 32'h0001_0003;
    end
    return beat;
  endfunction

  // Index beats: 4 for the slide-down, 2 for the gather, 2 for the compress, 1 for the reduction
  // and 2 for the last compress, whose masks select all of its first beat and none of its second
  function automatic logic [383:0] indices(input int ordinal);
    logic [383:0] beat;
    for (int l = 0; l < 32; l++) begin
      beat[12*l +: 12] = 12'((l * 7 + ordinal * 5) % 128);
    end
    return beat;
  endfunction

  // CLOCKS AND RESETS
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    #0.37;
    forever #2.0 rp_clk = ~rp_clk;
  end

  // CHECKS
  int cycle;
  bit checking;
  int last_count;
  int red_count;

  task automatic fail(input string message);
    $display("XCHECK FAIL at %0t: %s", $time, message);
    $finish;
  endtask

  // Icarus reports every concatenation as unknown, so the outputs are gathered in variables first.
  logic [5:0] handshake;
  logic [37:0] result_control;
  logic [1:0] port_control;

  always @(posedge clk) begin
    cycle = cycle + 1;
    handshake = {uop_ready, op_ready, ix_ready, res_valid, red_valid, ts_alarm};
    result_control = {res_we, res_beat, res_last};
    if (checking) begin
      if ($isunknown(handshake)) begin
        fail($sformatf("unknown handshake output: uop_ready %b op_ready %b ix_ready %b res_valid %b red_valid %b ts_alarm %b",
                       uop_ready, op_ready, ix_ready, res_valid, red_valid, ts_alarm));
      end
      if ($isunknown(result_control)) begin
        fail($sformatf("unknown result control: res_we %b res_beat %b res_last %b", res_we, res_beat, res_last));
      end
      if (res_valid && res_last) begin
        last_count = last_count + 1;
      end
      if (red_valid) begin
        red_count = red_count + 1;
      end
      if (cycle > TIMEOUT_CYCLES) begin
        fail($sformatf("watchdog: %0d of %0d res_last and %0d of %0d reductions after %0d cycles",
                       last_count, VECTOR_WRITES, red_count, REDUCTIONS, cycle));
      end
    end
  end

  always @(posedge rp_clk) begin
    port_control = {rp_ack, ts_alarm};
    if (checking && $isunknown(port_control)) begin
      fail($sformatf("unknown register-port output: rp_ack %b ts_alarm %b", rp_ack, ts_alarm));
    end
  end

  // DRIVERS
  // Each bus runs on its own, because a beat on one bus may wait for a beat on another.
  task automatic send_uops;
    for (int k = 0; k < UOPS; k++) begin
      @(negedge clk);
      uop_valid = 1'b1;
      uop_data = uops[k];
      do @(posedge clk); while (!uop_ready);
      @(negedge clk);
      uop_valid = 1'b0;
    end
  endtask

  task automatic send_operands;
    for (int k = 0; k < OPERAND_BEATS; k++) begin
      @(negedge clk);
      op_valid = 1'b1;
      op_data = operand(k);
      do @(posedge clk); while (!op_ready);
      @(negedge clk);
      op_valid = 1'b0;
    end
  endtask

  task automatic send_indices;
    for (int k = 0; k < INDEX_BEATS; k++) begin
      @(negedge clk);
      ix_valid = 1'b1;
      ix_index = indices(k);
      ix_mask = k < INDEX_BEATS - 2 ? 32'hA5C3_0FF1 ^ (32'h1111_1111 * k) : {32{k == INDEX_BEATS - 2}};
      do @(posedge clk); while (!ix_ready);
      @(negedge clk);
      ix_valid = 1'b0;
    end
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    do @(posedge rp_clk); while (rp_ack !== 1'b1 && cycle < TIMEOUT_CYCLES);
    read_data = rp_rdata;
    @(negedge rp_clk);
    rp_req = 1'b0;
  endtask

  task automatic expect_zero(input logic [7:0] address, input string name);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s reads %h after power-up with no micro-op sent, expected 0", name, data));
    end
  endtask

  // POWER-UP STATE
  // This simulator takes the else branch of an if on an unknown condition, so from unknown flops
  // the clk side never performs a request. A register port that powers up in the middle of an
  // access is set up here instead: a write to UOP_COUNT crossing to the clk side, no
  // acknowledge, and the clk reset synchronizer already low. Any power-up may leave these values.
  task automatic pending_write_state;
    dut.u_spine.u_regport.csr_req = 1'b1;
    dut.u_spine.u_regport.state = dut.u_spine.u_regport.CROSS;
    dut.u_spine.u_regport.we_q = 1'b1;
    dut.u_spine.u_regport.addr_q = 8'h10;
    dut.u_spine.u_regport.wdata_q = 32'hE446_AAE2;
    dut.u_spine.u_csr.csr_ack = 1'b0;
    dut.u_spine.u_rst_clk.stage1 = 1'b0;
    dut.u_spine.u_rst_clk.stage2 = 1'b0;
  endtask

  logic [31:0] unused;

  initial begin
    cycle = 0;
    checking = 1'b0;
    last_count = 0;
    red_count = 0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    uop_valid = 1'b0;
    uop_data = '0;
    op_valid = 1'b0;
    op_data = '0;
    ix_valid = 1'b0;
    ix_index = '0;
    ix_mask = '0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;

    if ($test$plusargs("pending_write")) begin
      pending_write_state();
    end

    // Both resets from power-up: rst_n rises after four clk cycles and rp_rst_n after five
    // rp_clk cycles, so the clk side runs while the register port is still in reset.
    fork
      begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge rp_clk);
        @(negedge rp_clk);
        rp_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    checking = 1'b1;

    // Counters before any micro-op
    expect_zero(8'h10, "UOP_COUNT");
    expect_zero(8'h11, "REPLAY_COUNT");

    fork
      send_uops();
      send_operands();
      send_indices();
      begin
        register_access(1'b0, 8'h00, 32'd0, unused);
        register_access(1'b1, 8'h01, 32'h1234_5678, unused);
        register_access(1'b1, 8'h02, 32'h0000_0110, unused);
        register_access(1'b0, 8'h10, 32'd0, unused);
        register_access(1'b0, 8'h12, 32'd0, unused);
      end
    join

    wait (last_count == VECTOR_WRITES && red_count == REDUCTIONS);
    register_access(1'b0, 8'h10, 32'd0, unused);
    repeat (20) @(posedge clk);
    $display("XCHECK PASS after %0d cycles", cycle);
    $finish;
  end

endmodule
