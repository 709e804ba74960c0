// Lockstep comparison of the project's gather arbiter against a candidate under random traffic.
module grant_loop_tb;

  localparam int WINDOW = 12;
  localparam int TW = $clog2(WINDOW);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic             cmd_valid;
  logic             cmd_sew64;
  logic [1:0]       cmd_group;
  logic [1:0]       cmd_lmul_log2;
  logic [10:0]      cmd_vl;
  logic             cmd_masked;
  logic             ixb_valid;
  logic [383:0]     ixb_index;
  logic [31:0]      ixb_mask;
  logic [31:0]      dlv_lane;

  // OUTPUTS OF BOTH VERSIONS
  logic [1:0]         cmd_ready;
  logic [1:0]         ixb_ready;
  logic [15:0]        gnt_valid [2];
  logic [16*7-1:0]    gnt_row   [2];
  logic [15:0]        gnt_half  [2];
  logic [16*5-1:0]    gnt_lane  [2];
  logic [16*TW-1:0]   gnt_tag   [2];
  logic [16*TW-1:0]   gnt_age   [2];
  logic [1:0]         gnt_sew64;
  logic [1:0]         ret_valid;
  logic [TW-1:0]      ret_tag   [2];
  logic [4:0]         ret_beat  [2];
  logic [31:0]        ret_we    [2];
  logic [1:0]         ret_last;
  logic [1:0]         busy;
  logic [5:0]         replay    [2];

  vperm_gather_arb_ref u_ref (
    .clk(clk), .rst_n(rst_n),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready[0]), .cmd_sew64(cmd_sew64), .cmd_group(cmd_group),
    .cmd_lmul_log2(cmd_lmul_log2), .cmd_vl(cmd_vl), .cmd_masked(cmd_masked),
    .ixb_valid(ixb_valid), .ixb_ready(ixb_ready[0]), .ixb_index(ixb_index), .ixb_mask(ixb_mask),
    .gnt_valid(gnt_valid[0]), .gnt_row(gnt_row[0]), .gnt_half(gnt_half[0]), .gnt_lane(gnt_lane[0]),
    .gnt_tag(gnt_tag[0]), .gnt_age(gnt_age[0]), .gnt_sew64(gnt_sew64[0]),
    .dlv_lane(dlv_lane),
    .ret_valid(ret_valid[0]), .ret_tag(ret_tag[0]), .ret_beat(ret_beat[0]), .ret_we(ret_we[0]),
    .ret_last(ret_last[0]), .busy(busy[0]), .replay(replay[0])
  );

  vperm_gather_arb u_new (
    .clk(clk), .rst_n(rst_n),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready[1]), .cmd_sew64(cmd_sew64), .cmd_group(cmd_group),
    .cmd_lmul_log2(cmd_lmul_log2), .cmd_vl(cmd_vl), .cmd_masked(cmd_masked),
    .ixb_valid(ixb_valid), .ixb_ready(ixb_ready[1]), .ixb_index(ixb_index), .ixb_mask(ixb_mask),
    .gnt_valid(gnt_valid[1]), .gnt_row(gnt_row[1]), .gnt_half(gnt_half[1]), .gnt_lane(gnt_lane[1]),
    .gnt_tag(gnt_tag[1]), .gnt_age(gnt_age[1]), .gnt_sew64(gnt_sew64[1]),
    .dlv_lane(dlv_lane),
    .ret_valid(ret_valid[1]), .ret_tag(ret_tag[1]), .ret_beat(ret_beat[1]), .ret_we(ret_we[1]),
    .ret_last(ret_last[1]), .busy(busy[1]), .replay(replay[1])
  );

  // AGE RANGE
  // The age code candidate relies on a slot age never above WINDOW, so the reference is held to it.
  logic [31:0] age_over;

  for (genvar l = 0; l < 32; l++) begin : g_age
    assign age_over[l] = u_ref.g_lane[l].u_lane.slot_age > WINDOW;
  end

  // TRAFFIC
  // Each command picks an index pattern: random banks, a few banks, one bank, or identity.
  int unsigned seed;
  int unsigned cycles;
  int unsigned pattern;
  int unsigned deliver_percent;
  int unsigned cycle;
  int unsigned win_cycles;
  int unsigned win_count;
  int unsigned conflict_cycles;
  int unsigned retires;
  int unsigned resets;
  int unsigned mismatches;

  function automatic logic [11:0] next_index(int unsigned lane);
    logic [11:0] index;

    index = 12'($urandom);
    case (pattern)
      0: index[11:6] = '0;
      1: index = {7'd0, index[4:3], 3'(lane)};
      2: index = {6'd0, index[5:5], 5'd7};
      3: index = 12'(lane);
      default: ;
    endcase
    return index;
  endfunction

  task automatic drive();
    cmd_valid = ($urandom % 100) < 30;
    cmd_sew64 = 1'($urandom);
    cmd_group = 2'($urandom);
    cmd_lmul_log2 = 2'($urandom);
    cmd_vl = ($urandom % 4 == 0) ? 11'($urandom % 1025) : 11'($urandom % 97);
    cmd_masked = 1'($urandom);
    if (cmd_valid && cmd_ready[0]) begin
      pattern = $urandom % 5;
    end
    ixb_valid = ($urandom % 100) < 80;
    for (int l = 0; l < 32; l++) begin
      ixb_index[12*l +: 12] = next_index(l);
    end
    ixb_mask = $urandom | $urandom;
    for (int l = 0; l < 32; l++) begin
      dlv_lane[l] = ($urandom % 100) < deliver_percent;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    void'($urandom(seed));
    deliver_percent = 70 + seed % 30;
    pattern = 0;
    win_cycles = 0;
    win_count = 0;
    conflict_cycles = 0;
    retires = 0;
    resets = 0;
    mismatches = 0;
    drive();

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle < 4 || ($urandom % 4000) == 0) begin
        rst_n = 1'b0;
        resets++;
      end else begin
        rst_n = 1'b1;
      end
      drive();
      #1;
      if (cycle >= 2) begin
        if (u_ref.win !== u_new.win) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("MISMATCH cycle %0d win ref %h new %h", cycle, u_ref.win, u_new.win);
          end
        end
        if ({gnt_valid[0], gnt_row[0], gnt_half[0], gnt_lane[0], gnt_tag[0], gnt_age[0], gnt_sew64[0],
             ret_valid[0], ret_tag[0], ret_beat[0], ret_we[0], ret_last[0], busy[0], replay[0],
             cmd_ready[0], ixb_ready[0]}
            !== {gnt_valid[1], gnt_row[1], gnt_half[1], gnt_lane[1], gnt_tag[1], gnt_age[1], gnt_sew64[1],
                 ret_valid[1], ret_tag[1], ret_beat[1], ret_we[1], ret_last[1], busy[1], replay[1],
                 cmd_ready[1], ixb_ready[1]}) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("MISMATCH cycle %0d outputs", cycle);
          end
        end
        if (rst_n && age_over != '0) begin
          mismatches++;
          $display("AGE cycle %0d slot age above WINDOW in lanes %h", cycle, age_over);
        end
        if (u_ref.win != '0) begin
          win_cycles++;
          win_count += $countones(u_ref.win);
        end
        if (($countones(u_ref.slot_valid) > $countones(u_ref.win)) && u_ref.win != '0) begin
          conflict_cycles++;
        end
        if (u_ref.retire) begin
          retires++;
        end
      end
    end

    $display("SEED %0d cycles %0d deliver %0d%% resets %0d win_cycles %0d grants %0d cycles_with_losers %0d retires %0d mismatches %0d",
             seed, cycles, deliver_percent, resets, win_cycles, win_count, conflict_cycles, retires, mismatches);
    if (mismatches == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
