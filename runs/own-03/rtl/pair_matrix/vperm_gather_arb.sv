// Gather arbiter with command queue, beat window, pending slots and in-order retire.
module vperm_gather_arb #(
  parameter  int WINDOW = 12,
  parameter  int DLV_LAT = 7,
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
  localparam int OW = $clog2(WINDOW + 1);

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
  logic        cur_last;
  logic        cur_done;
  logic        cur_load;
  logic        cur_valid_next;
  logic        queued_valid_next;
  logic        sew64_next;
  logic [10:0] left_next;

  // WINDOW
  logic [TW-1:0]        head;
  logic [CW-1:0]        count;
  logic                 window_sew64;
  logic [TW-1:0]        entry_age   [WINDOW];
  logic [4:0]           entry_beat  [WINDOW];
  logic                 entry_last  [WINDOW];
  logic [1:0]           entry_group [WINDOW];
  logic [31:0]          entry_we    [WINDOW];
  logic [WINDOW-1:0]    head_onehot;
  logic [WINDOW-1:0]    from_head;     // entries at or above the head index
  logic [WINDOW-1:0]    tail_onehot;
  logic [WINDOW*TW-1:0] entry_age_next;
  logic [TW-1:0]        tail_age_next;
  logic [WINDOW*2-1:0]  entry_group_flat;

  logic          empty_ready;   // the current command has no beat left and an entry is free
  logic          store_write;
  logic          ixb_fire;
  logic          alloc;
  logic          retire;
  logic [CW-1:0] count_next;
  logic          window_sew64_next;

  // LANES
  logic [31:0]      new_we;
  logic [31:0]      new_active;
  logic [32*4-1:0]  new_bank;
  logic [31:0]      new_half;
  logic [32*5-1:0]  new_row;
  logic [31:0]      slot_valid;
  logic [32*4-1:0]  slot_bank;
  logic [32*OW-1:0] slot_age;   // WINDOW for an empty slot
  logic [32*TW-1:0] slot_tag;
  logic [31:0]      slot_half;
  logic [32*7-1:0]  slot_row;
  logic [31:0]      win;
  logic [32*OW-1:0] refill_age;   // slot age and bank if the lane wins
  logic [32*4-1:0]  refill_bank;
  logic [32*OW-1:0] hold_age;     // slot age and bank if it does not
  logic [32*4-1:0]  hold_bank;
  logic [31:0]      lost;
  logic [31:0]      head_done_next;
  logic [31:0]      won;
  logic [32*4-1:0]  won_bank;
  logic [32*7-1:0]  won_row;
  logic [31:0]      won_half;
  logic [32*TW-1:0] won_tag;
  logic [32*TW-1:0] won_age;
  logic             won_sew64;

  // Ready and busy are registered from the next state of the queue and the window, so that
  // no output of the arbiter comes from logic.
  assign cmd_fire = cmd_valid & cmd_ready;
  assign ixb_fire = ixb_valid & ixb_ready;
  assign alloc = ixb_fire | empty_ready;
  assign store_write = ixb_ready | empty_ready;
  assign cur_last = cur_sew64 ? (cur_left <= 11'd16) : (cur_left <= 11'd32);
  assign cur_done = (ixb_fire & cur_last) | empty_ready;
  assign cur_load = ~cur_valid | cur_done;
  assign cur_valid_next = cur_load ? queued_valid | cmd_fire : cur_valid;
  assign queued_valid_next = ~cur_load & (queued_valid | cmd_fire);

  always_comb begin
    if (cur_load && queued_valid) begin
      sew64_next = queued_sew64;
      left_next = queued_vl;
    end else if (cur_load) begin
      sew64_next = cmd_sew64;
      left_next = cmd_vl;
    end else if (ixb_fire) begin
      sew64_next = cur_sew64;
      left_next = cur_sew64 ? cur_left - 11'd16 : cur_left - 11'd32;
    end else begin
      sew64_next = cur_sew64;
      left_next = cur_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      queued_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      cur_valid <= cur_valid_next;
      queued_valid <= queued_valid_next;
      cmd_ready <= ~queued_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cur_sew64 <= sew64_next;
    cur_left <= left_next;
    if (cur_load) begin
      if (queued_valid) begin
        cur_group <= queued_group;
        cur_lmul <= queued_lmul;
        cur_masked <= queued_masked;
      end else begin
        cur_group <= cmd_group;
        cur_lmul <= cmd_lmul_log2;
        cur_masked <= cmd_masked;
      end
      cur_beat <= '0;
    end else if (ixb_fire) begin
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
  logic [5:0]  above_vlmax;   // index bits 11 to 6 that must be zero

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      above_vlmax[b] = 3'(b) >= {1'b0, cur_lmul} + {2'b0, ~cur_sew64};
    end
  end

  for (genvar l = 0; l < 32; l++) begin : g_decode
    logic [11:0] index;
    logic        in_vl;
    logic        in_range;

    assign index = ixb_index[12*l +: 12];
    assign in_vl = cur_sew64 ? cur_left > 11'(l / 2) : cur_left > 11'(l);
    assign in_range = ~|(index[11:6] & above_vlmax);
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
  // The retire decision is registered from the lanes' done flags of the next head beat, so the
  // window, the ages and the slots see it straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
    end else begin
      retire <= count_next != '0 && &head_done_next;
    end
  end

  always_comb begin
    count_next = count;
    if (alloc && !retire) begin
      count_next = count + 1'b1;
    end else if (retire && !alloc) begin
      count_next = count - 1'b1;
    end
    window_sew64_next = alloc ? cur_sew64 : window_sew64;
  end

  // The lanes load ages as they will be after this cycle's retire. One step younger is the
  // age of the entry below, so the step is a rotation.
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      entry_age_next[TW*e +: TW] = retire ? entry_age[(e + WINDOW - 1) % WINDOW] : entry_age[e];
      entry_group_flat[2*e +: 2] = entry_group[e];
    end
    tail_age_next = retire ? count[TW-1:0] - 1'b1 : count[TW-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_onehot <= WINDOW'(1);
      from_head <= '1;
      tail_onehot <= WINDOW'(1);
      count <= '0;
      window_sew64 <= 1'b0;
      for (int e = 0; e < WINDOW; e++) begin
        entry_age[e] <= TW'(e);
      end
    end else begin
      if (retire) begin
        head <= head == TW'(WINDOW - 1) ? '0 : head + 1'b1;
        head_onehot <= {head_onehot[WINDOW-2:0], head_onehot[WINDOW-1]};
        from_head <= head_onehot[WINDOW-1] ? '1 : from_head & ~head_onehot;
        for (int e = 0; e < WINDOW; e++) begin
          entry_age[e] <= entry_age_next[TW*e +: TW];
        end
      end
      if (alloc) begin
        tail_onehot <= {tail_onehot[WINDOW-2:0], tail_onehot[WINDOW-1]};
      end
      count <= count_next;
      window_sew64 <= window_sew64_next;
    end
  end

  // The next beat needs a free entry, and a beat of the other width an empty window.
  logic admit_next;

  assign admit_next = cur_valid_next & count_next != CW'(WINDOW)
                    & (count_next == '0 | window_sew64_next == sew64_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ixb_ready <= 1'b0;
      empty_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      ixb_ready <= admit_next & left_next != '0;
      empty_ready <= admit_next & left_next == '0;
      busy <= cur_valid_next | queued_valid_next | count_next != '0;
    end
  end

  // The tail entry is written whenever it is free, with the fields that apply if the beat is
  // taken in this cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      if (store_write && tail_onehot[e]) begin
        entry_beat[e] <= cur_beat;
        entry_last[e] <= cur_last;
        entry_group[e] <= cur_group;
        entry_we[e] <= new_we;
      end
    end
  end

  // PENDING SLOTS
  for (genvar l = 0; l < 32; l++) begin : g_lane
    vperm_gather_lane #(
      .WINDOW (WINDOW),
      .DLV_LAT(DLV_LAT),
      .TW     (TW),
      .OW     (OW)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .head_onehot(head_onehot),
      .from_head  (from_head),
      .entry_age  (entry_age_next),
      .entry_group(entry_group_flat),
      .retire     (retire),
      .store_write(store_write),
      .alloc      (alloc),
      .tail_onehot(tail_onehot),
      .tail_age   (tail_age_next),
      .new_active (new_active[l]),
      .new_bank   (new_bank[4*l +: 4]),
      .new_half   (new_half[l]),
      .new_row    (new_row[5*l +: 5]),
      .win        (win[l]),
      .won        (won[l]),
      .won_tag    (won_tag[TW*l +: TW]),
      .slot_valid (slot_valid[l]),
      .slot_bank  (slot_bank[4*l +: 4]),
      .slot_age   (slot_age[OW*l +: OW]),
      .slot_tag   (slot_tag[TW*l +: TW]),
      .slot_half  (slot_half[l]),
      .slot_row   (slot_row[7*l +: 7]),
      .refill_age (refill_age[OW*l +: OW]),
      .refill_bank(refill_bank[4*l +: 4]),
      .hold_age   (hold_age[OW*l +: OW]),
      .hold_bank  (hold_bank[4*l +: 4]),
      .delivered  (dlv_lane[l]),
      .lost       (lost[l]),
      .head_done_next(head_done_next[l])
    );
  end

  vperm_gather_pick #(
    .OW(OW)
  ) u_pick (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_valid (slot_valid),
    .refill_bank(refill_bank),
    .refill_age (refill_age),
    .hold_bank  (hold_bank),
    .hold_age   (hold_age),
    .win        (win)
  );

  // PICK REGISTERS
  // The pick and the winners' fields are registered, so the grant select runs in the next
  // cycle outside the grant loop. An age stays as it was at the pick, because every grant of
  // one cycle comes from the same pick and the network compares only those.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      won <= '0;
      won_sew64 <= 1'b0;
    end else begin
      won <= win;
      won_sew64 <= window_sew64;
    end
  end

  always_ff @(posedge clk) begin
    won_bank <= slot_bank;
    won_row <= slot_row;
    won_half <= slot_half;
    won_tag <= slot_tag;
    for (int l = 0; l < 32; l++) begin
      won_age[TW*l +: TW] <= slot_age[OW*l +: TW];
    end
  end

  // GRANT REGISTERS
  logic [15:0]      grant_valid;
  logic [16*7-1:0]  grant_row;
  logic [15:0]      grant_half;
  logic [16*5-1:0]  grant_lane;
  logic [16*TW-1:0] grant_tag;
  logic [16*TW-1:0] grant_age;

  always_comb begin
    grant_valid = '0;
    grant_row = '0;
    grant_half = '0;
    grant_lane = '0;
    grant_tag = '0;
    grant_age = '0;
    for (int k = 0; k < 16; k++) begin
      for (int l = 0; l < 32; l++) begin
        logic select;

        select = won[l] & (won_bank[4*l +: 4] == 4'(k));
        grant_valid[k] = grant_valid[k] | select;
        grant_row[7*k +: 7] = grant_row[7*k +: 7] | ({7{select}} & won_row[7*l +: 7]);
        grant_half[k] = grant_half[k] | (select & won_half[l]);
        grant_lane[5*k +: 5] = grant_lane[5*k +: 5] | ({5{select}} & 5'(l));
        grant_tag[TW*k +: TW] = grant_tag[TW*k +: TW] | ({TW{select}} & won_tag[TW*l +: TW]);
        grant_age[TW*k +: TW] = grant_age[TW*k +: TW] | ({TW{select}} & won_age[TW*l +: TW]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_sew64 <= 1'b0;
    end else begin
      gnt_valid <= grant_valid;
      gnt_sew64 <= won_sew64;
    end
  end

  // The grant fields need no reset. They are zero whenever no lane has won, and won is
  // cleared from the first reset cycle on.
  always_ff @(posedge clk) begin
    gnt_row <= grant_row;
    gnt_half <= grant_half;
    gnt_lane <= grant_lane;
    gnt_tag <= grant_tag;
    gnt_age <= grant_age;
  end

  // RETIRE AND STATUS
  logic [4:0]  head_beat;
  logic        head_last;
  logic [31:0] head_we;
  logic [31:0] lost_seen;
  logic [5:0]  lost_count;

  always_comb begin
    head_beat = '0;
    head_last = 1'b0;
    head_we = '0;
    for (int e = 0; e < WINDOW; e++) begin
      head_beat = head_beat | ({5{head_onehot[e]}} & entry_beat[e]);
      head_last = head_last | (head_onehot[e] & entry_last[e]);
      head_we = head_we | ({32{head_onehot[e]}} & entry_we[e]);
    end
  end

  assign lost_count = vperm_pkg::count_ones32(lost_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_seen <= '0;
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
        ret_beat <= head_beat;
        ret_we <= head_we;
        ret_last <= head_last;
      end
      lost_seen <= lost;
      replay <= lost_count;
    end
  end

endmodule
