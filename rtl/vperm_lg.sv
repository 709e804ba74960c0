// Lane-group partition: banks, outer network stages, fold ALUs and result staging.
module vperm_lg
  import vperm_pkg::*;
#(
  parameter int FOLD_ALUS = 8
) (
  // CLOCK AND RESET
  input  logic                clk,
  input  logic                rst_n,             // synchronized clk reset from the spine
  input  logic [1:0]          lg_id,

  // SCAN
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  // OPERAND SLICE
  input  logic                op_valid,
  input  logic                op_ready,          // top op_ready register
  input  logic [255:0]        op_data,

  // INDEX AND MASK
  input  logic                ix_valid,
  input  logic                ix_ready,          // top ix_ready register
  input  logic [95:0]         ix_index,
  input  logic [31:0]         ix_mask,

  // RESULT SLICE
  output logic [255:0]        res_data,
  output logic [7:0]          res_we,

  // NETWORK TO THE SPINE, STAGE 2 OUTPUT OR BANK WORDS
  output logic [255:0]        xo_data,
  output logic [7:0]          xo_valid,
  output logic [39:0]         xo_tag,            // destination or rank, 5 bits a granule
  output logic [8*TW-1:0]     xo_age,
  output logic [8*TW-1:0]     xo_entry,
  output logic [95:0]         xo_index,          // index beat for the gather arbiter

  // NETWORK FROM THE SPINE, STAGE 5 OUTPUT
  input  logic [255:0]        xi_data,
  input  logic [7:0]          xi_valid,
  input  logic [23:0]         xi_tag,            // destination bits 2:0, 3 bits a granule
  input  logic [8*TW-1:0]     xi_age,
  input  logic [8*TW-1:0]     xi_entry,

  // INPUT SLOT, USED IN THE CYCLE IT ARRIVES
  input  logic                sq_in_valid,
  input  logic                sq_in_pop_op,
  input  logic                sq_in_pop_ix,
  input  logic                sq_in_net,
  input  logic                sq_in_fold,
  input  logic                sq_in_compress,
  input  logic                sq_in_first,
  input  logic                sq_in_sew64,
  input  logic [4:0]          sq_in_rot,
  input  logic [5:0]          sq_in_bound,
  input  logic                sq_in_load,
  input  logic [6:0]          sq_in_row,
  input  logic                sq_in_fwd,

  // EAST SLOT, REGISTERED HERE AND USED ONE CYCLE LATER
  input  logic                sq_out_write,
  input  logic [5:0]          sq_out_split,
  input  logic                sq_out_hi_cur,
  input  logic [1:0]          sq_out_store,
  input  logic [7:0]          sq_out_we,
  input  logic                sq_out_ret,
  input  logic                sq_out_stage,
  input  logic [TW-1:0]       sq_out_entry,
  input  logic                sq_out_red,
  input  logic [2:0]          sq_out_red_op,
  input  logic                sq_out_red_first,
  input  logic                sq_out_red_phase,
  input  logic                sq_out_red_unsigned,
  input  logic                sq_out_sew64,

  // BANK GRANTS FROM THE GATHER ARBITER
  input  logic [3:0]          sq_gnt_valid,
  input  logic [27:0]         sq_gnt_row,
  input  logic [3:0]          sq_gnt_half,
  input  logic [19:0]         sq_gnt_lane,
  input  logic [4*TW-1:0]     sq_gnt_age,
  input  logic [4*TW-1:0]     sq_gnt_entry,
  input  logic                sq_gnt_sew64,

  // STATUS TO THE SPINE
  output logic [7:0]          st_dlv,
  output logic [63:0]         st_red,
  output logic                st_fold_half
);

  localparam int LANES32 = FOLD_ALUS;        // lanes per ALU pass, 32-bit elements
  localparam int LANES64 = FOLD_ALUS & ~1;   // lanes per ALU pass, 64-bit elements
  localparam bit TWO_PASS = FOLD_ALUS < 8;

  // SCAN
  assign scan_out = '0;

  // OPERAND QUEUE
  logic         op_take;
  logic [1:0]   opq_wr;
  logic [1:0]   opq_rd;
  logic [1:0]   opq_next;
  logic         opq_present;
  logic         opq_aged;
  logic         opq_second;
  logic [1:0]   opq_count;
  logic [255:0] opq_data [3];
  logic [255:0] op_head;
  logic         go;

  assign op_take = op_valid & op_ready;
  assign op_head = opq_data[opq_rd];

  vperm_queue_ctl u_opq (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (op_take),
    .pop     (go & sq_in_pop_op),
    .wr      (opq_wr),
    .rd      (opq_rd),
    .rd_next (opq_next),
    .present (opq_present),
    .aged    (opq_aged),
    .second  (opq_second),
    .count   (opq_count)
  );

  for (genvar e = 0; e < 3; e++) begin : g_opq
    logic entry_clk;

    vperm_icg u_icg (
      .clk     (clk),
      .en      (op_take & (opq_wr == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk) begin
      data <= op_data;
    end

    assign opq_data[e] = data;
  end

  // INDEX AND MASK QUEUE
  logic         ix_take;
  logic [1:0]   ixq_wr;
  logic [1:0]   ixq_rd;
  logic [1:0]   ixq_next;
  logic         ixq_present;
  logic         ixq_aged;
  logic         ixq_second;
  logic [1:0]   ixq_count;
  logic [95:0]  ixq_index [3];
  logic [31:0]  ixq_mask [3];
  logic [31:0]  ix_head_mask;

  assign ix_take = ix_valid & ix_ready;
  assign ix_head_mask = ixq_mask[ixq_rd];

  vperm_queue_ctl u_ixq (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (ix_take),
    .pop     (go & sq_in_pop_ix),
    .wr      (ixq_wr),
    .rd      (ixq_rd),
    .rd_next (ixq_next),
    .present (ixq_present),
    .aged    (ixq_aged),
    .second  (ixq_second),
    .count   (ixq_count)
  );

  for (genvar e = 0; e < 3; e++) begin : g_ixq
    logic entry_clk;

    vperm_icg u_icg (
      .clk     (clk),
      .en      (ix_take & (ixq_wr == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [95:0] index;
    logic [31:0] mask;

    always_ff @(posedge entry_clk) begin
      index <= ix_index;
      mask <= ix_mask;
    end

    assign ixq_index[e] = index;
    assign ixq_mask[e] = mask;
  end

  // SLOT ACCEPTANCE
  // The spine evaluates the same condition from its own copy of both queue controls.
  assign go = sq_in_valid
            & (~sq_in_pop_op | opq_present)
            & (~sq_in_pop_ix | (sq_in_compress ? ixq_aged : ixq_present));

  // COMPRESS PREFIX COUNTS
  // Counts are registered for the queue head and the entry behind it, and the pop of the last
  // cycle picks one, so a compress beat may only use a mask already present in the previous
  // cycle.
  function automatic logic [80:0] prefix_counts(input logic [31:0] mask, input logic [1:0] id);
    logic [3:0]      byte32 [4];
    logic [2:0]      byte64 [4];
    logic [4:0]      base32;
    logic [3:0]      base64;
    logic [7:0]      local_mask;
    logic [7:0]      below;
    logic [7:0][4:0] lane32;
    logic [7:0][3:0] lane64;
    for (int q = 0; q < 4; q++) begin
      byte32[q] = count_ones8(mask[8*q +: 8]);
      byte64[q] = 3'(count_ones8(mask[8*q +: 8] & 8'h55));
    end
    case (id)
      2'd0: base32 = 5'd0;
      2'd1: base32 = {1'b0, byte32[0]};
      2'd2: base32 = {1'b0, byte32[0]} + {1'b0, byte32[1]};
      default: base32 = {1'b0, byte32[0]} + {1'b0, byte32[1]} + {1'b0, byte32[2]};
    endcase
    case (id)
      2'd0: base64 = 4'd0;
      2'd1: base64 = {1'b0, byte64[0]};
      2'd2: base64 = {1'b0, byte64[0]} + {1'b0, byte64[1]};
      default: base64 = {1'b0, byte64[0]} + {1'b0, byte64[1]} + {1'b0, byte64[2]};
    endcase
    local_mask = mask[8*id +: 8];
    for (int k = 0; k < 8; k++) begin
      below = 8'((9'd1 << k) - 9'd1);
      lane32[k] = base32 + {1'b0, count_ones8(local_mask & below)};
      below = 8'((9'd1 << (k & 6)) - 9'd1);
      lane64[k] = base64 + count_ones8(local_mask & below & 8'h55);
    end
    return {4'(count_ones32(mask & 32'h5555_5555)), 5'(count_ones32(mask)), lane64, lane32};
  endfunction

  logic [1:0]  ixq_behind;
  logic [80:0] counts_head_q;
  logic [80:0] counts_behind_q;
  logic        ix_popped_q;
  logic [80:0] counts;
  logic [7:0][4:0] prefix32;
  logic [7:0][3:0] prefix64;
  logic [4:0]  total32;
  logic [3:0]  total64;

  assign ixq_behind = (ixq_rd == 2'd2) ? 2'd0 : ixq_rd + 2'd1;

  always_ff @(posedge clk) begin
    counts_head_q <= prefix_counts(ixq_mask[ixq_rd], lg_id);
    counts_behind_q <= prefix_counts(ixq_mask[ixq_behind], lg_id);
    ix_popped_q <= go & sq_in_pop_ix;
  end

  assign counts = ix_popped_q ? counts_behind_q : counts_head_q;
  assign prefix32 = counts[39:0];
  assign prefix64 = counts[71:40];
  assign total32 = counts[76:72];
  assign total64 = counts[80:77];

  // RUNNING OFFSET AND INPUT TAGS
  logic [4:0]   run_q;
  logic [4:0]   run_base;
  logic [255:0] in_data;
  logic [7:0]   in_valid;
  logic [39:0]  in_tag;
  logic [255:0] prev_q;

  assign run_base = sq_in_first ? 5'd0 : run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= '0;
    end else if (go && sq_in_compress) begin
      run_q <= sq_in_sew64 ? {1'b0, run_base[3:0] + total64} : run_base + total32;
    end
  end

  // Ranks are formed for both a first and a later beat from local registers, so the slot
  // fields that cross from the spine only select among them.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] granule;
      logic [4:0] rank32;
      logic [3:0] rank64;
      logic [4:0] rank;
      logic       selected;
      granule = {lg_id, 3'(k)};
      rank32 = sq_in_first ? prefix32[k] : run_q + prefix32[k];
      rank64 = sq_in_first ? prefix64[k] : run_q[3:0] + prefix64[k];
      rank = sq_in_sew64 ? {rank64, granule[0]} : rank32;
      selected = ix_head_mask[sq_in_sew64 ? {granule[4:1], 1'b0} : granule];
      in_data[32*k +: 32] = sq_in_fold ? prev_q[32*k +: 32] : op_head[32*k +: 32];
      in_tag[5*k +: 5] = sq_in_compress ? rank : granule + sq_in_rot;
      in_valid[k] = go & sq_in_net & (~sq_in_compress | (selected & ({1'b0, granule} < sq_in_bound)));
    end
  end

  // STAGES 0 TO 2
  logic [255:0] s0_data;
  logic [7:0]   s0_valid;
  logic [39:0]  s0_tag;
  logic [255:0] s1_data;
  logic [7:0]   s1_valid;
  logic [39:0]  s1_tag;
  logic [255:0] s2_data;
  logic [7:0]   s2_valid;
  logic [39:0]  s2_tag;
  logic [8*TW-1:0] unused_age0;
  logic [8*TW-1:0] unused_age1;
  logic [8*TW-1:0] unused_age2;
  logic [8*TW-1:0] unused_entry0;
  logic [8*TW-1:0] unused_entry1;
  logic [8*TW-1:0] unused_entry2;

  vperm_net_stage #(.N(8), .XBIT(0), .TAGW(5), .TBIT(0), .AW(TW)) u_stage0 (
    .route     (sq_in_compress),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_age    ('0),
    .in_entry  ('0),
    .out_data  (s0_data),
    .out_valid (s0_valid),
    .out_tag   (s0_tag),
    .out_age   (unused_age0),
    .out_entry (unused_entry0)
  );

  vperm_net_stage #(.N(8), .XBIT(1), .TAGW(5), .TBIT(1), .AW(TW)) u_stage1 (
    .route     (sq_in_compress),
    .in_data   (s0_data),
    .in_valid  (s0_valid),
    .in_tag    (s0_tag),
    .in_age    (unused_age0),
    .in_entry  (unused_entry0),
    .out_data  (s1_data),
    .out_valid (s1_valid),
    .out_tag   (s1_tag),
    .out_age   (unused_age1),
    .out_entry (unused_entry1)
  );

  vperm_net_stage #(.N(8), .XBIT(2), .TAGW(5), .TBIT(2), .AW(TW)) u_stage2 (
    .route     (sq_in_compress),
    .in_data   (s1_data),
    .in_valid  (s1_valid),
    .in_tag    (s1_tag),
    .in_age    (unused_age1),
    .in_entry  (unused_entry1),
    .out_data  (s2_data),
    .out_valid (s2_valid),
    .out_tag   (s2_tag),
    .out_age   (unused_age2),
    .out_entry (unused_entry2)
  );

  // BANKS
  logic [63:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vperm_bank u_bank (
      .clk   (clk),
      .ren   (sq_gnt_valid[b]),
      .raddr (sq_gnt_row[7*b +: 7]),
      .rdata (bank_rdata[b]),
      .wen   (go & sq_in_load),
      .waddr (sq_in_row),
      .wdata (op_head[64*b +: 64])
    );
  end

  // GRANTED ELEMENTS, ONE CYCLE BEHIND THE BANK READ
  logic [3:0]      gq_valid;
  logic [3:0]      gq_half;
  logic [19:0]     gq_lane;
  logic [4*TW-1:0] gq_age;
  logic [4*TW-1:0] gq_entry;
  logic            gq_sew64;
  logic [255:0]    gw_data;
  logic [7:0]      gw_valid;
  logic [39:0]     gw_tag;
  logic [8*TW-1:0] gw_age;
  logic [8*TW-1:0] gw_entry;
  logic            gw_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gq_valid <= '0;
    end else begin
      gq_valid <= sq_gnt_valid;
    end
    gq_half <= sq_gnt_half;
    gq_lane <= sq_gnt_lane;
    gq_age <= sq_gnt_age;
    gq_entry <= sq_gnt_entry;
    gq_sew64 <= sq_gnt_sew64;
  end

  assign gw_any = |gq_valid;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [1:0] b;
      logic [4:0] lane;
      b = 2'(k / 2);
      lane = gq_lane[5*b +: 5];
      gw_data[32*k +: 32] = bank_rdata[b][32*(k%2) +: 32];
      gw_valid[k] = gq_valid[b] & (gq_sew64 | (gq_half[b] == 1'(k % 2)));
      gw_tag[5*k +: 5] = gq_sew64 ? {lane[4:1], 1'(k % 2)} : lane;
      gw_age[TW*k +: TW] = gq_age[TW*b +: TW];
      gw_entry[TW*k +: TW] = gq_entry[TW*b +: TW];
    end
  end

  // SPINE-EDGE REGISTERS
  logic net_load;
  logic xo_clk;
  logic index_clk;

  assign net_load = go & sq_in_net;

  vperm_icg u_icg_xo (
    .clk     (clk),
    .en      (gw_any | net_load),
    .scan_en (scan_en),
    .gclk    (xo_clk)
  );

  vperm_icg u_icg_index (
    .clk     (clk),
    .en      (go & sq_in_fwd),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge xo_clk) begin
    if (gw_any) begin
      xo_data <= gw_data;
      xo_tag <= gw_tag;
      xo_age <= gw_age;
      xo_entry <= gw_entry;
    end else begin
      xo_data <= s2_data;
      xo_tag <= s2_tag;
      xo_age <= '0;
      xo_entry <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= '0;
    end else begin
      xo_valid <= gw_any ? gw_valid : s2_valid;
    end
  end

  always_ff @(posedge index_clk) begin
    xo_index <= ixq_index[ixq_rd];
  end

  // STAGES 6 TO 8
  logic [255:0]    s6_data;
  logic [7:0]      s6_valid;
  logic [23:0]     s6_tag;
  logic [8*TW-1:0] s6_age;
  logic [8*TW-1:0] s6_entry;
  logic [255:0]    s7_data;
  logic [7:0]      s7_valid;
  logic [23:0]     s7_tag;
  logic [8*TW-1:0] s7_age;
  logic [8*TW-1:0] s7_entry;
  logic [255:0]    s8_data;
  logic [7:0]      s8_valid;
  logic [23:0]     s8_tag;
  logic [8*TW-1:0] s8_age;
  logic [8*TW-1:0] s8_entry;

  vperm_net_stage #(.N(8), .XBIT(2), .TAGW(3), .TBIT(2), .AW(TW)) u_stage6 (
    .route     (1'b1),
    .in_data   (xi_data),
    .in_valid  (xi_valid),
    .in_tag    (xi_tag),
    .in_age    (xi_age),
    .in_entry  (xi_entry),
    .out_data  (s6_data),
    .out_valid (s6_valid),
    .out_tag   (s6_tag),
    .out_age   (s6_age),
    .out_entry (s6_entry)
  );

  vperm_net_stage #(.N(8), .XBIT(1), .TAGW(3), .TBIT(1), .AW(TW)) u_stage7 (
    .route     (1'b1),
    .in_data   (s6_data),
    .in_valid  (s6_valid),
    .in_tag    (s6_tag),
    .in_age    (s6_age),
    .in_entry  (s6_entry),
    .out_data  (s7_data),
    .out_valid (s7_valid),
    .out_tag   (s7_tag),
    .out_age   (s7_age),
    .out_entry (s7_entry)
  );

  vperm_net_stage #(.N(8), .XBIT(0), .TAGW(3), .TBIT(0), .AW(TW)) u_stage8 (
    .route     (1'b1),
    .in_data   (s7_data),
    .in_valid  (s7_valid),
    .in_tag    (s7_tag),
    .in_age    (s7_age),
    .in_entry  (s7_entry),
    .out_data  (s8_data),
    .out_valid (s8_valid),
    .out_tag   (s8_tag),
    .out_age   (s8_age),
    .out_entry (s8_entry)
  );

  // STAGE-8 REGISTER
  // The data holds while no element arrives, so a two-cycle fold step reads it twice.
  logic [255:0]    cur_data;
  logic [7:0]      cur_valid;
  logic [8*TW-1:0] cur_entry;
  logic            cur_clk;

  vperm_icg u_icg_cur (
    .clk     (clk),
    .en      (|xi_valid),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_data <= s8_data;
    cur_entry <= s8_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
    end else begin
      cur_valid <= s8_valid;
    end
  end

  assign st_dlv = cur_valid;

  // EAST SLOT REGISTER
  logic          eq_write;
  logic [5:0]    eq_split;
  logic          eq_hi_cur;
  logic [1:0]    eq_store;
  logic [7:0]    eq_we;
  logic          eq_ret;
  logic          eq_stage;
  logic [TW-1:0] eq_entry;
  logic          eq_red;
  logic [2:0]    eq_red_op;
  logic          eq_red_first;
  logic          eq_red_phase;
  logic          eq_red_unsigned;
  logic          eq_sew64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_write <= 1'b0;
      eq_store <= STORE_KEEP;
      eq_ret <= 1'b0;
      eq_stage <= 1'b0;
      eq_red <= 1'b0;
    end else begin
      eq_write <= sq_out_write;
      eq_store <= sq_out_store;
      eq_ret <= sq_out_ret;
      eq_stage <= sq_out_stage;
      eq_red <= sq_out_red;
    end
    eq_split <= sq_out_split;
    eq_hi_cur <= sq_out_hi_cur;
    eq_we <= sq_out_we;
    eq_entry <= sq_out_entry;
    eq_red_op <= sq_out_red_op;
    eq_red_first <= sq_out_red_first;
    eq_red_phase <= sq_out_red_phase;
    eq_red_unsigned <= sq_out_red_unsigned;
    eq_sew64 <= sq_out_sew64;
  end

  // RESULT STAGING
  logic [31:0] stage_data [WINDOW][8];
  logic [7:0]  stage_written [WINDOW];

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    for (genvar k = 0; k < 8; k++) begin : g_granule
      logic granule_clk;

      vperm_icg u_icg (
        .clk     (clk),
        .en      (eq_stage & cur_valid[k] & (cur_entry[TW*k +: TW] == TW'(e))),
        .scan_en (scan_en),
        .gclk    (granule_clk)
      );

      logic [31:0] data;

      always_ff @(posedge granule_clk) begin
        data <= cur_data[32*k +: 32];
      end

      assign stage_data[e][k] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < WINDOW; e++) begin
        stage_written[e] <= '0;
      end
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        for (int k = 0; k < 8; k++) begin
          if (eq_stage && cur_valid[k] && cur_entry[TW*k +: TW] == TW'(e)) begin
            stage_written[e][k] <= 1'b1;
          end else if (eq_ret && eq_entry == TW'(e)) begin
            stage_written[e][k] <= 1'b0;
          end
        end
      end
    end
  end

  // FOLD ALUS
  logic [31:0] alu_a [FOLD_ALUS];
  logic [31:0] alu_b [FOLD_ALUS];
  logic [31:0] alu_y [FOLD_ALUS];
  logic [2:0]  alu_lane [FOLD_ALUS];
  logic        alu_on [FOLD_ALUS];
  logic        alu_carry [FOLD_ALUS];
  logic        alu_below [FOLD_ALUS];
  logic        alu_less [FOLD_ALUS];

  // The low word of a signed 64-bit identity is unsigned (all ones or zero).
  function automatic logic [31:0] identity(input logic [2:0] op, input logic uns,
                                           input logic low_word);
    logic [31:0] value;
    case (op)
      RED_AND: value = '1;
      RED_MIN: value = (uns || low_word) ? 32'hffff_ffff : 32'h7fff_ffff;
      RED_MAX: value = (uns || low_word) ? 32'h0000_0000 : 32'h8000_0000;
      default: value = '0;
    endcase
    return value;
  endfunction

  for (genvar i = 0; i < FOLD_ALUS; i++) begin : g_alu
    logic [2:0]  lane;
    logic        low_word;
    logic        paired;
    logic [31:0] ident;

    if (TWO_PASS) begin : g_lane
      logic [3:0] index;
      assign index = eq_red_phase ? 4'((eq_sew64 ? LANES64 : LANES32) + i) : 4'(i);
      assign lane = index[2:0];
      assign alu_on[i] = eq_red & (index < 4'd8) & (~eq_sew64 | (i < LANES64));
    end else begin : g_lane
      assign lane = 3'(i);
      assign alu_on[i] = eq_red;
    end

    assign alu_lane[i] = lane;
    assign paired = eq_sew64 & (i < LANES64);
    assign low_word = eq_sew64 & ~lane[0];
    assign ident = identity(eq_red_op, eq_red_unsigned, low_word);
    assign alu_a[i] = eq_red_first ? ident : prev_q[32*lane +: 32];
    assign alu_b[i] = eq_we[lane] ? cur_data[32*lane +: 32] : ident;

    if (i % 2 == 0 && i + 1 < FOLD_ALUS) begin : g_low
      vperm_fold_alu u_alu (
        .op           (eq_red_op),
        .unsigned_cmp (eq_red_unsigned),
        .pair_lo      (paired),
        .pair_hi      (1'b0),
        .a            (alu_a[i]),
        .b            (alu_b[i]),
        .carry_in     (1'b0),
        .lo_below_in  (1'b0),
        .less_in      (alu_less[i+1]),
        .carry_out    (alu_carry[i]),
        .below_out    (alu_below[i]),
        .less_out     (alu_less[i]),
        .y            (alu_y[i])
      );
    end else if (i % 2 == 1) begin : g_high
      vperm_fold_alu u_alu (
        .op           (eq_red_op),
        .unsigned_cmp (eq_red_unsigned),
        .pair_lo      (1'b0),
        .pair_hi      (paired),
        .a            (alu_a[i]),
        .b            (alu_b[i]),
        .carry_in     (alu_carry[i-1]),
        .lo_below_in  (alu_below[i-1]),
        .less_in      (1'b0),
        .carry_out    (alu_carry[i]),
        .below_out    (alu_below[i]),
        .less_out     (alu_less[i]),
        .y            (alu_y[i])
      );
    end else begin : g_single
      vperm_fold_alu u_alu (
        .op           (eq_red_op),
        .unsigned_cmp (eq_red_unsigned),
        .pair_lo      (1'b0),
        .pair_hi      (1'b0),
        .a            (alu_a[i]),
        .b            (alu_b[i]),
        .carry_in     (1'b0),
        .lo_below_in  (1'b0),
        .less_in      (1'b0),
        .carry_out    (alu_carry[i]),
        .below_out    (alu_below[i]),
        .less_out     (alu_less[i]),
        .y            (alu_y[i])
      );
    end
  end

  // PREVIOUS BEAT AND FOLD ACCUMULATOR
  logic [7:0]   prev_alu;
  logic [255:0] prev_next;

  always_comb begin
    prev_alu = '0;
    prev_next = prev_q;
    for (int k = 0; k < 8; k++) begin
      if (eq_store == STORE_ALL || (eq_store == STORE_VALID && cur_valid[k])) begin
        prev_next[32*k +: 32] = cur_data[32*k +: 32];
      end
    end
    for (int i = 0; i < FOLD_ALUS; i++) begin
      if (alu_on[i]) begin
        prev_alu[alu_lane[i]] = 1'b1;
        prev_next[32*alu_lane[i] +: 32] = alu_y[i];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_prev
    logic granule_clk;

    vperm_icg u_icg (
      .clk     (clk),
      .en      (prev_alu[k] | (eq_store == STORE_ALL) | ((eq_store == STORE_VALID) & cur_valid[k])),
      .scan_en (scan_en),
      .gclk    (granule_clk)
    );

    logic [31:0] data;

    always_ff @(posedge granule_clk) begin
      data <= prev_next[32*k +: 32];
    end

    assign prev_q[32*k +: 32] = data;
  end

  assign st_red = prev_q[63:0];
  assign st_fold_half = TWO_PASS;

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      logic [4:0]  granule;
      granule = {lg_id, 3'(k)};
      if (eq_ret) begin
        value = stage_written[eq_entry][k] ? stage_data[eq_entry][k] : '0;
      end else if ({1'b0, granule} < eq_split) begin
        value = prev_q[32*k +: 32];
      end else begin
        value = eq_hi_cur ? cur_data[32*k +: 32] : '0;
      end
      res_data[32*k +: 32] <= ((eq_write | eq_ret) & eq_we[k]) ? value : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_we <= '0;
    end else begin
      res_we <= (eq_write | eq_ret) ? eq_we : '0;
    end
  end

endmodule
