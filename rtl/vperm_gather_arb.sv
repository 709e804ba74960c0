// Gather arbiter with command queue, beat window, pending slots and in-order retire.
module vperm_gather_arb #(
  parameter  int WINDOW = 10,
  parameter  int DLV_LAT = 6,
  localparam int TW = $clog2(WINDOW)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic             cmd_sew64,
  input  logic [1:0]       cmd_group,
  input  logic [1:0]       cmd_lmul_log2,
  input  logic [10:0]      cmd_vl,
  input  logic             cmd_masked,

  input  logic             ixb_valid,
  output logic             ixb_ready,
  input  logic [383:0]     ixb_index,
  input  logic [31:0]      ixb_mask,

  output logic [15:0]      gnt_valid,
  output logic [16*7-1:0]  gnt_row,
  output logic [15:0]      gnt_half,
  output logic [16*5-1:0]  gnt_lane,
  output logic [16*TW-1:0] gnt_tag,
  output logic [16*TW-1:0] gnt_age,
  output logic             gnt_sew64,

  input  logic [31:0]      dlv_lane,

  output logic             ret_valid,
  output logic [TW-1:0]    ret_tag,
  output logic [4:0]       ret_beat,
  output logic [31:0]      ret_we,
  output logic             ret_last,

  output logic             busy,
  output logic [5:0]       replay
);

  localparam int CW = $clog2(WINDOW + 1);

  // COMMAND QUEUE
  logic        cur_valid;
  logic        cur_sew64;
  logic [1:0]  cur_group;
  logic [1:0]  cur_lmul;
  logic        cur_masked;
  logic [10:0] cur_left;      // elements not yet taken into the window
  logic [4:0]  cur_beat;
  logic        queued_valid;
  logic        queued_sew64;
  logic [1:0]  queued_group;
  logic [1:0]  queued_lmul;
  logic        queued_masked;
  logic [10:0] queued_vl;

  logic        cmd_fire;
  logic        cur_empty;
  logic        cur_last;
  logic        cur_done;
  logic        cur_load;

  // WINDOW
  logic [TW-1:0]     head;
  logic [TW-1:0]     tail;
  logic [CW-1:0]     count;
  logic              window_sew64;
  logic [TW-1:0]     entry_age   [WINDOW];
  logic [4:0]        entry_beat  [WINDOW];
  logic              entry_last  [WINDOW];
  logic [1:0]        entry_group [WINDOW];
  logic [31:0]       entry_we    [WINDOW];
  logic [WINDOW-1:0] head_onehot;
  logic [WINDOW-1:0] from_head;     // entries at or above the head index
  logic [WINDOW-1:0] tail_onehot;
  logic [WINDOW*TW-1:0] entry_age_flat;

  logic width_ok;
  logic window_open;
  logic ixb_fire;
  logic empty_alloc;
  logic alloc;
  logic retire;

  // LANES
  logic [31:0]      delivered;
  logic [31:0]      new_we;
  logic [31:0]      new_active;
  logic [32*4-1:0]  new_bank;
  logic [31:0]      new_half;
  logic [32*5-1:0]  new_row;
  logic [31:0]      slot_valid;
  logic [32*4-1:0]  slot_bank;
  logic [32*TW-1:0] slot_age;
  logic [32*TW-1:0] slot_tag;
  logic [31:0]      slot_half;
  logic [32*5-1:0]  slot_row;
  logic [31:0]      win;
  logic [31:0]      lost;
  logic [31:0]      head_done;

  assign cmd_ready = ~queued_valid;
  assign cmd_fire = cmd_valid & cmd_ready;
  assign cur_empty = cur_left == '0;
  assign cur_last = cur_sew64 ? (cur_left <= 11'd16) : (cur_left <= 11'd32);

  assign window_open = count != CW'(WINDOW);
  assign width_ok = count == '0 || window_sew64 == cur_sew64;
  assign ixb_ready = cur_valid & ~cur_empty & window_open & width_ok;
  assign ixb_fire = ixb_valid & ixb_ready;
  assign empty_alloc = cur_valid & cur_empty & window_open & width_ok;
  assign alloc = ixb_fire | empty_alloc;
  assign cur_done = (ixb_fire & cur_last) | empty_alloc;
  assign cur_load = ~cur_valid | cur_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= queued_valid | cmd_fire;
      queued_valid <= 1'b0;
    end else if (cmd_fire) begin
      queued_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      if (queued_valid) begin
        cur_sew64 <= queued_sew64;
        cur_group <= queued_group;
        cur_lmul <= queued_lmul;
        cur_masked <= queued_masked;
        cur_left <= queued_vl;
      end else begin
        cur_sew64 <= cmd_sew64;
        cur_group <= cmd_group;
        cur_lmul <= cmd_lmul_log2;
        cur_masked <= cmd_masked;
        cur_left <= cmd_vl;
      end
      cur_beat <= '0;
    end else if (ixb_fire) begin
      cur_left <= cur_left - (cur_sew64 ? 11'd16 : 11'd32);
      cur_beat <= cur_beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fire && !cur_load) begin
      queued_sew64 <= cmd_sew64;
      queued_group <= cmd_group;
      queued_lmul <= cmd_lmul_log2;
      queued_masked <= cmd_masked;
      queued_vl <= cmd_vl;
    end
  end

  // INDEX DECODE
  // A 64-bit element j uses lane 2j and writes both granules of the pair, so an odd lane
  // copies the even lane's enable and never requests a bank.
  logic [31:0] own_we;

  for (genvar l = 0; l < 32; l++) begin : g_decode
    logic [11:0] index;
    logic        in_vl;
    logic        in_range;

    assign index = ixb_index[12*l +: 12];
    assign in_vl = cur_sew64 ? cur_left > 11'(l / 2) : cur_left > 11'(l);
    assign in_range = (index >> ((cur_sew64 ? 6 : 7) + cur_lmul)) == '0;
    assign own_we[l] = in_vl & (~cur_masked | ixb_mask[l]);
    assign new_bank[4*l +: 4] = cur_sew64 ? index[3:0] : index[4:1];
    assign new_half[l] = ~cur_sew64 & index[0];
    assign new_row[5*l +: 5] = cur_sew64 ? index[8:4] : index[9:5];
    if (l % 2 == 1) begin : g_odd
      assign new_we[l] = cur_sew64 ? own_we[l-1] : own_we[l];
      assign new_active[l] = ~cur_sew64 & own_we[l] & in_range;
    end else begin : g_even
      assign new_we[l] = own_we[l];
      assign new_active[l] = own_we[l] & in_range;
    end
  end

  // WINDOW BOOKKEEPING
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      tail_onehot[e] = tail == TW'(e);
      entry_age_flat[TW*e +: TW] = entry_age[e];
    end
  end

  assign retire = count != '0 && &head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_onehot <= WINDOW'(1);
      from_head <= '1;
      tail <= '0;
      count <= '0;
      for (int e = 0; e < WINDOW; e++) begin
        entry_age[e] <= TW'(e);
      end
    end else begin
      if (retire) begin
        head <= head == TW'(WINDOW - 1) ? '0 : head + 1'b1;
        head_onehot <= {head_onehot[WINDOW-2:0], head_onehot[WINDOW-1]};
        from_head <= head_onehot[WINDOW-1] ? '1 : from_head & ~head_onehot;
        for (int e = 0; e < WINDOW; e++) begin
          entry_age[e] <= entry_age[e] == '0 ? TW'(WINDOW - 1) : entry_age[e] - 1'b1;
        end
      end
      if (alloc) begin
        tail <= tail == TW'(WINDOW - 1) ? '0 : tail + 1'b1;
      end
      if (alloc && !retire) begin
        count <= count + 1'b1;
      end else if (retire && !alloc) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sew64 <= 1'b0;
    end else if (alloc) begin
      window_sew64 <= cur_sew64;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      if (alloc && tail_onehot[e]) begin
        entry_beat[e] <= cur_beat;
        entry_last[e] <= cur_done;
        entry_group[e] <= cur_group;
        entry_we[e] <= ixb_fire ? new_we : '0;
      end
    end
  end

  // PENDING SLOTS
  // The delivery report is registered on arrival, because it comes across the partition edge
  // and fans out to every state bit of the window. That costs one cycle of the window loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
    end else begin
      delivered <= dlv_lane;
    end
  end

  for (genvar l = 0; l < 32; l++) begin : g_lane
    vperm_gather_lane #(
      .WINDOW    (WINDOW),
      .REPORT_LAT(DLV_LAT + 1),
      .TW        (TW)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .head_onehot(head_onehot),
      .from_head  (from_head),
      .head       (head),
      .entry_age  (entry_age_flat),
      .retire     (retire),
      .alloc      (alloc),
      .tail_onehot(tail_onehot),
      .tail       (tail),
      .tail_age   (count[TW-1:0]),
      .bypass     (ixb_fire),
      .new_active (new_active[l]),
      .new_bank   (new_bank[4*l +: 4]),
      .new_half   (new_half[l]),
      .new_row    (new_row[5*l +: 5]),
      .win        (win[l]),
      .slot_valid (slot_valid[l]),
      .slot_bank  (slot_bank[4*l +: 4]),
      .slot_age   (slot_age[TW*l +: TW]),
      .slot_tag   (slot_tag[TW*l +: TW]),
      .slot_half  (slot_half[l]),
      .slot_row   (slot_row[5*l +: 5]),
      .delivered  (delivered[l]),
      .lost       (lost[l]),
      .head_done  (head_done[l])
    );
  end

  vperm_gather_pick #(
    .TW(TW)
  ) u_pick (
    .slot_valid(slot_valid),
    .slot_bank (slot_bank),
    .slot_age  (slot_age),
    .win       (win)
  );

  // GRANT REGISTERS
  // Only the lane, row offset, half and tag cross from the slots to the banks. The group and
  // the age are looked up from the tag per bank, which keeps six bits out of the crossbar.
  logic [15:0]      grant_valid;
  logic [16*5-1:0]  grant_offset;
  logic [15:0]      grant_half;
  logic [16*5-1:0]  grant_lane;
  logic [16*TW-1:0] grant_tag;
  logic [16*7-1:0]  grant_row;
  logic [16*TW-1:0] grant_age;

  always_comb begin
    grant_valid = '0;
    grant_offset = '0;
    grant_half = '0;
    grant_lane = '0;
    grant_tag = '0;
    for (int k = 0; k < 16; k++) begin
      for (int l = 0; l < 32; l++) begin
        logic select;

        select = win[l] & (slot_bank[4*l +: 4] == 4'(k));
        grant_valid[k] = grant_valid[k] | select;
        grant_offset[5*k +: 5] = grant_offset[5*k +: 5] | ({5{select}} & slot_row[5*l +: 5]);
        grant_half[k] = grant_half[k] | (select & slot_half[l]);
        grant_lane[5*k +: 5] = grant_lane[5*k +: 5] | ({5{select}} & 5'(l));
        grant_tag[TW*k +: TW] = grant_tag[TW*k +: TW] | ({TW{select}} & slot_tag[TW*l +: TW]);
      end
    end
  end

  always_comb begin
    grant_row = '0;
    grant_age = '0;
    for (int k = 0; k < 16; k++) begin
      for (int e = 0; e < WINDOW; e++) begin
        logic hit;

        hit = grant_valid[k] & (grant_tag[TW*k +: TW] == TW'(e));
        grant_row[7*k +: 7] = grant_row[7*k +: 7] | {{2{hit}} & entry_group[e], 5'b0};
        grant_age[TW*k +: TW] = grant_age[TW*k +: TW] | ({TW{hit}} & entry_age[e]);
      end
      grant_row[7*k +: 5] = grant_offset[5*k +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_sew64 <= 1'b0;
    end else begin
      gnt_valid <= grant_valid;
      gnt_sew64 <= window_sew64;
    end
  end

  // The grant fields need no reset. They are zero whenever no slot wins, and every slot is
  // invalid from the first reset cycle on.
  always_ff @(posedge clk) begin
    gnt_row <= grant_row;
    gnt_half <= grant_half;
    gnt_lane <= grant_lane;
    gnt_tag <= grant_tag;
    gnt_age <= grant_age;
  end

  // RETIRE AND STATUS
  logic [5:0] lost_count;

  always_comb begin
    lost_count = '0;
    for (int l = 0; l < 32; l++) begin
      lost_count = lost_count + 6'(lost[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_tag <= '0;
      ret_beat <= '0;
      ret_we <= '0;
      ret_last <= 1'b0;
      replay <= '0;
    end else begin
      ret_valid <= retire;
      if (retire) begin
        ret_tag <= head;
        ret_beat <= entry_beat[head];
        ret_we <= entry_we[head];
        ret_last <= entry_last[head];
      end
      replay <= lost_count;
    end
  end

  assign busy = cur_valid | queued_valid | (count != '0);

endmodule
