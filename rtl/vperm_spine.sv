// Spine: middle network stages, micro-op sequencer, gather arbiter and register port.
module vperm_spine
  import vperm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                clk,
  input  logic                rst_n,             // top port, synchronized here
  input  logic                rp_clk,
  input  logic                rp_rst_n,          // top port, synchronized here
  input  logic                scan_en,
  output logic                lg_rst_n,          // synchronized clk reset for the partitions

  // MICRO-OP BUS
  input  logic                uop_valid,
  output logic                uop_ready,
  input  logic [63:0]         uop_data,

  // OPERAND AND INDEX HANDSHAKES
  input  logic                op_valid,
  output logic                op_ready,
  input  logic                ix_valid,
  output logic                ix_ready,
  input  logic [31:0]         ix_mask,

  // RESULT CONTROL AND SCALAR RESULT
  output logic                res_valid,
  output logic [4:0]          res_beat,
  output logic                res_last,
  output logic                red_valid,
  output logic [63:0]         red_data,

  // REGISTER PORT AND SENSOR
  input  logic                rp_req,
  input  logic                rp_we,
  input  logic [7:0]          rp_addr,
  input  logic [31:0]         rp_wdata,
  output logic                rp_ack,
  output logic [31:0]         rp_rdata,
  output logic                ts_alarm,

  // NETWORK FROM THE PARTITIONS, GLOBAL GRANULE ORDER
  input  logic [1023:0]       xo_data,
  input  logic [31:0]         xo_valid,
  input  logic [159:0]        xo_tag,
  input  logic [32*TW-1:0]    xo_age,
  input  logic [32*TW-1:0]    xo_entry,
  input  logic [383:0]        xo_index,

  // NETWORK TO THE PARTITIONS, GLOBAL GRANULE ORDER
  output logic [1023:0]       xi_data,
  output logic [31:0]         xi_valid,
  output logic [95:0]         xi_tag,
  output logic [32*TW-1:0]    xi_age,
  output logic [32*TW-1:0]    xi_entry,

  // INPUT SLOT, BROADCAST
  output logic                sq_in_valid,
  output logic                sq_in_pop_op,
  output logic                sq_in_pop_ix,
  output logic                sq_in_net,
  output logic                sq_in_fold,
  output logic                sq_in_compress,
  output logic                sq_in_first,
  output logic                sq_in_sew64,
  output logic [4:0]          sq_in_rot,
  output logic [5:0]          sq_in_bound,
  output logic                sq_in_load,
  output logic [6:0]          sq_in_row,
  output logic                sq_in_fwd,

  // EAST SLOT, BROADCAST EXCEPT THE WRITE ENABLES
  output logic                sq_out_write,
  output logic [5:0]          sq_out_split,
  output logic                sq_out_hi_cur,
  output logic [1:0]          sq_out_store,
  output logic [31:0]         sq_out_we,         // partition p takes bits 8p+7:8p
  output logic                sq_out_ret,
  output logic                sq_out_stage,
  output logic [TW-1:0]       sq_out_entry,
  output logic                sq_out_red,
  output logic [2:0]          sq_out_red_op,
  output logic                sq_out_red_first,
  output logic                sq_out_red_phase,
  output logic                sq_out_red_unsigned,
  output logic                sq_out_sew64,

  // BANK GRANTS, BANK K IN PARTITION K/4
  output logic [15:0]         sq_gnt_valid,
  output logic [111:0]        sq_gnt_row,
  output logic [15:0]         sq_gnt_half,
  output logic [79:0]         sq_gnt_lane,
  output logic [16*TW-1:0]    sq_gnt_age,
  output logic [16*TW-1:0]    sq_gnt_entry,
  output logic                sq_gnt_sew64,

  // STATUS FROM THE PARTITIONS
  input  logic [31:0]         st_dlv,
  input  logic [63:0]         st_red,            // from u_lg1
  input  logic                st_fold_half       // from u_lg0
);

  // RESET SYNCHRONIZERS
  logic rst_s_n;
  logic rp_rst_s_n;

  vperm_rst_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_s_n)
  );

  vperm_rst_sync u_rst_rp (
    .clk       (rp_clk),
    .rst_in_n  (rp_rst_n),
    .rst_out_n (rp_rst_s_n)
  );

  // The rp_clk reset as the clk side sees it, which holds off the register port's requests
  logic rp_rst_clk_n;

  vperm_rst_sync u_rst_rp_clk (
    .clk       (clk),
    .rst_in_n  (rp_rst_n),
    .rst_out_n (rp_rst_clk_n)
  );

  assign lg_rst_n = rst_s_n;

  // SEQUENCER
  logic            net_compress;
  logic            cmd_valid;
  logic            cmd_ready;
  logic            cmd_sew64;
  logic [1:0]      cmd_group;
  logic [1:0]      cmd_lmul_log2;
  logic [10:0]     cmd_vl;
  logic            cmd_masked;
  logic            ixb_valid;
  logic            ixb_ready;
  logic [383:0]    ixb_index;
  logic [31:0]     ixb_mask;
  logic [31:0]     dlv_lane;
  logic            ret_valid;
  logic [TW-1:0]   ret_tag;
  logic [4:0]      ret_beat;
  logic [31:0]     ret_we;
  logic            ret_last;
  logic            arb_busy;
  logic [5:0]      replay;
  logic            uop_done;
  logic            seq_busy;
  logic [15:0]     gnt_late;
  logic            seq_res_valid;
  logic [4:0]      seq_res_beat;
  logic            seq_res_last;

  // PARTITION DEPTH
  // The partitions register their inbound crossing, so their stage-8 registers and result
  // registers are one cycle later than the sequencer counts. Its grant timing and result controls
  // are delayed here by one register to match.
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      gnt_late <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      gnt_late <= sq_gnt_valid;
      res_valid <= seq_res_valid;
      res_last <= seq_res_last;
    end
    res_beat <= seq_res_beat;
  end

  vperm_seq u_seq (
    .clk                 (clk),
    .rst_n               (rst_s_n),
    .uop_valid           (uop_valid),
    .uop_ready           (uop_ready),
    .uop_data            (uop_data),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_mask             (ix_mask),
    .sq_in_valid         (sq_in_valid),
    .sq_in_pop_op        (sq_in_pop_op),
    .sq_in_pop_ix        (sq_in_pop_ix),
    .sq_in_net           (sq_in_net),
    .sq_in_fold          (sq_in_fold),
    .sq_in_compress      (sq_in_compress),
    .sq_in_first         (sq_in_first),
    .sq_in_sew64         (sq_in_sew64),
    .sq_in_rot           (sq_in_rot),
    .sq_in_bound         (sq_in_bound),
    .sq_in_load          (sq_in_load),
    .sq_in_row           (sq_in_row),
    .sq_in_fwd           (sq_in_fwd),
    .net_compress        (net_compress),
    .sq_out_write        (sq_out_write),
    .sq_out_split        (sq_out_split),
    .sq_out_hi_cur       (sq_out_hi_cur),
    .sq_out_store        (sq_out_store),
    .sq_out_we           (sq_out_we),
    .sq_out_ret          (sq_out_ret),
    .sq_out_stage        (sq_out_stage),
    .sq_out_entry        (sq_out_entry),
    .sq_out_red          (sq_out_red),
    .sq_out_red_op       (sq_out_red_op),
    .sq_out_red_first    (sq_out_red_first),
    .sq_out_red_phase    (sq_out_red_phase),
    .sq_out_red_unsigned (sq_out_red_unsigned),
    .sq_out_sew64        (sq_out_sew64),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_sew64           (cmd_sew64),
    .cmd_group           (cmd_group),
    .cmd_lmul_log2       (cmd_lmul_log2),
    .cmd_vl              (cmd_vl),
    .cmd_masked          (cmd_masked),
    .ixb_valid           (ixb_valid),
    .ixb_ready           (ixb_ready),
    .ixb_index           (ixb_index),
    .ixb_mask            (ixb_mask),
    .gnt_valid           (gnt_late),
    .dlv_lane            (dlv_lane),
    .ret_valid           (ret_valid),
    .ret_tag             (ret_tag),
    .ret_beat            (ret_beat),
    .ret_we              (ret_we),
    .ret_last            (ret_last),
    .arb_busy            (arb_busy),
    .xo_index            (xo_index),
    .st_dlv              (st_dlv),
    .st_red              (st_red),
    .st_fold_half        (st_fold_half),
    .res_valid           (seq_res_valid),
    .res_beat            (seq_res_beat),
    .res_last            (seq_res_last),
    .red_valid           (red_valid),
    .red_data            (red_data),
    .uop_done            (uop_done),
    .busy                (seq_busy)
  );

  // GATHER ARBITER
  vperm_gather_arb #(
    .WINDOW  (WINDOW),
    .DLV_LAT (DLV_LAT)
  ) u_arb (
    .clk           (clk),
    .rst_n         (rst_s_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_sew64     (cmd_sew64),
    .cmd_group     (cmd_group),
    .cmd_lmul_log2 (cmd_lmul_log2),
    .cmd_vl        (cmd_vl),
    .cmd_masked    (cmd_masked),
    .ixb_valid     (ixb_valid),
    .ixb_ready     (ixb_ready),
    .ixb_index     (ixb_index),
    .ixb_mask      (ixb_mask),
    .gnt_valid     (sq_gnt_valid),
    .gnt_row       (sq_gnt_row),
    .gnt_half      (sq_gnt_half),
    .gnt_lane      (sq_gnt_lane),
    .gnt_tag       (sq_gnt_entry),
    .gnt_age       (sq_gnt_age),
    .gnt_sew64     (sq_gnt_sew64),
    .dlv_lane      (dlv_lane),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_beat      (ret_beat),
    .ret_we        (ret_we),
    .ret_last      (ret_last),
    .busy          (arb_busy),
    .replay        (replay)
  );

  // STAGE 3 AND ITS REGISTER
  logic [1023:0]    s3_data;
  logic [31:0]      s3_valid;
  logic [159:0]     s3_tag;
  logic [32*TW-1:0] s3_age;
  logic [32*TW-1:0] s3_entry;
  logic [1023:0]    s3_data_q;
  logic [31:0]      s3_valid_q;
  logic [159:0]     s3_tag_q;
  logic [32*TW-1:0] s3_age_q;
  logic [32*TW-1:0] s3_entry_q;
  logic             s3_clk;

  vperm_net_stage #(.N(32), .XBIT(3), .TAGW(5), .TBIT(3), .AW(TW)) u_stage3 (
    .route     (net_compress),
    .in_data   (xo_data),
    .in_valid  (xo_valid),
    .in_tag    (xo_tag),
    .in_age    (xo_age),
    .in_entry  (xo_entry),
    .out_data  (s3_data),
    .out_valid (s3_valid),
    .out_tag   (s3_tag),
    .out_age   (s3_age),
    .out_entry (s3_entry)
  );

  vperm_icg u_icg_s3 (
    .clk     (clk),
    .en      (|xo_valid),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data_q <= s3_data;
    s3_tag_q <= s3_tag;
    s3_age_q <= s3_age;
    s3_entry_q <= s3_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      s3_valid_q <= '0;
    end else begin
      s3_valid_q <= s3_valid;
    end
  end

  // STAGES 4 AND 5, REGISTER AT THE SPINE EDGE
  logic [1023:0]    s5_data;
  logic [31:0]      s5_valid;
  logic [159:0]     s5_tag;
  logic [32*TW-1:0] s5_age;
  logic [32*TW-1:0] s5_entry;
  logic             xi_clk;

  // Stages 4 and 5 form a butterfly over granules j, j+8, j+16 and j+24. All six (age, tag)
  // orders among its four inputs are compared behind stage 3 and registered with it, and stage 5
  // picks the order of the pair that stage 4 passed on, so this cycle holds no compare and is
  // left to the muxes and the wires across the spine.
  for (genvar j = 0; j < 8; j++) begin : g_butterfly
    logic [TW+4:0] key [4];
    logic          first02;                      // input 0 goes before input 2, registered
    logic          first13;
    logic          first01;
    logic          first03;
    logic          first21;
    logic          first23;
    logic [32:0]   mid_data [4];                 // stage-4 output with the origin bit on top
    logic [3:0]    mid_valid;
    logic [4:0]    mid_tag [4];
    logic [TW-1:0] mid_age [4];
    logic [TW-1:0] mid_entry [4];
    logic          low_first;
    logic          high_first;

    assign key[0] = {s3_age[TW*j +: TW], s3_tag[5*j +: 5]};
    assign key[1] = {s3_age[TW*(j+8) +: TW], s3_tag[5*(j+8) +: 5]};
    assign key[2] = {s3_age[TW*(j+16) +: TW], s3_tag[5*(j+16) +: 5]};
    assign key[3] = {s3_age[TW*(j+24) +: TW], s3_tag[5*(j+24) +: 5]};

    always_ff @(posedge s3_clk) begin
      first02 <= key[0] < key[2];
      first13 <= key[1] < key[3];
      first01 <= key[0] < key[1];
      first03 <= key[0] < key[3];
      first21 <= key[2] < key[1];
      first23 <= key[2] < key[3];
    end

    vperm_switch #(.TAGW(5), .TBIT(4), .AW(TW), .DW(33)) u_stage4_0 (
      .route    (1'b1),
      .a_first  (first02),
      .a_data   ({1'b0, s3_data_q[32*j +: 32]}),
      .a_valid  (s3_valid_q[j]),
      .a_tag    (s3_tag_q[5*j +: 5]),
      .a_age    (s3_age_q[TW*j +: TW]),
      .a_entry  (s3_entry_q[TW*j +: TW]),
      .b_data   ({1'b1, s3_data_q[32*(j+16) +: 32]}),
      .b_valid  (s3_valid_q[j+16]),
      .b_tag    (s3_tag_q[5*(j+16) +: 5]),
      .b_age    (s3_age_q[TW*(j+16) +: TW]),
      .b_entry  (s3_entry_q[TW*(j+16) +: TW]),
      .y0_data  (mid_data[0]),
      .y0_valid (mid_valid[0]),
      .y0_tag   (mid_tag[0]),
      .y0_age   (mid_age[0]),
      .y0_entry (mid_entry[0]),
      .y1_data  (mid_data[2]),
      .y1_valid (mid_valid[2]),
      .y1_tag   (mid_tag[2]),
      .y1_age   (mid_age[2]),
      .y1_entry (mid_entry[2])
    );

    vperm_switch #(.TAGW(5), .TBIT(4), .AW(TW), .DW(33)) u_stage4_1 (
      .route    (1'b1),
      .a_first  (first13),
      .a_data   ({1'b0, s3_data_q[32*(j+8) +: 32]}),
      .a_valid  (s3_valid_q[j+8]),
      .a_tag    (s3_tag_q[5*(j+8) +: 5]),
      .a_age    (s3_age_q[TW*(j+8) +: TW]),
      .a_entry  (s3_entry_q[TW*(j+8) +: TW]),
      .b_data   ({1'b1, s3_data_q[32*(j+24) +: 32]}),
      .b_valid  (s3_valid_q[j+24]),
      .b_tag    (s3_tag_q[5*(j+24) +: 5]),
      .b_age    (s3_age_q[TW*(j+24) +: TW]),
      .b_entry  (s3_entry_q[TW*(j+24) +: TW]),
      .y0_data  (mid_data[1]),
      .y0_valid (mid_valid[1]),
      .y0_tag   (mid_tag[1]),
      .y0_age   (mid_age[1]),
      .y0_entry (mid_entry[1]),
      .y1_data  (mid_data[3]),
      .y1_valid (mid_valid[3]),
      .y1_tag   (mid_tag[3]),
      .y1_age   (mid_age[3]),
      .y1_entry (mid_entry[3])
    );

    // Stage-5 pairs hold one of inputs 0 and 2 against one of inputs 1 and 3.
    always_comb begin
      case ({mid_data[0][32], mid_data[1][32]})
        2'b00: low_first = first01;
        2'b01: low_first = first03;
        2'b10: low_first = first21;
        default: low_first = first23;
      endcase
      case ({mid_data[2][32], mid_data[3][32]})
        2'b00: high_first = first01;
        2'b01: high_first = first03;
        2'b10: high_first = first21;
        default: high_first = first23;
      endcase
    end

    vperm_switch #(.TAGW(5), .TBIT(3), .AW(TW), .DW(32)) u_stage5_0 (
      .route    (1'b1),
      .a_first  (low_first),
      .a_data   (mid_data[0][31:0]),
      .a_valid  (mid_valid[0]),
      .a_tag    (mid_tag[0]),
      .a_age    (mid_age[0]),
      .a_entry  (mid_entry[0]),
      .b_data   (mid_data[1][31:0]),
      .b_valid  (mid_valid[1]),
      .b_tag    (mid_tag[1]),
      .b_age    (mid_age[1]),
      .b_entry  (mid_entry[1]),
      .y0_data  (s5_data[32*j +: 32]),
      .y0_valid (s5_valid[j]),
      .y0_tag   (s5_tag[5*j +: 5]),
      .y0_age   (s5_age[TW*j +: TW]),
      .y0_entry (s5_entry[TW*j +: TW]),
      .y1_data  (s5_data[32*(j+8) +: 32]),
      .y1_valid (s5_valid[j+8]),
      .y1_tag   (s5_tag[5*(j+8) +: 5]),
      .y1_age   (s5_age[TW*(j+8) +: TW]),
      .y1_entry (s5_entry[TW*(j+8) +: TW])
    );

    vperm_switch #(.TAGW(5), .TBIT(3), .AW(TW), .DW(32)) u_stage5_1 (
      .route    (1'b1),
      .a_first  (high_first),
      .a_data   (mid_data[2][31:0]),
      .a_valid  (mid_valid[2]),
      .a_tag    (mid_tag[2]),
      .a_age    (mid_age[2]),
      .a_entry  (mid_entry[2]),
      .b_data   (mid_data[3][31:0]),
      .b_valid  (mid_valid[3]),
      .b_tag    (mid_tag[3]),
      .b_age    (mid_age[3]),
      .b_entry  (mid_entry[3]),
      .y0_data  (s5_data[32*(j+16) +: 32]),
      .y0_valid (s5_valid[j+16]),
      .y0_tag   (s5_tag[5*(j+16) +: 5]),
      .y0_age   (s5_age[TW*(j+16) +: TW]),
      .y0_entry (s5_entry[TW*(j+16) +: TW]),
      .y1_data  (s5_data[32*(j+24) +: 32]),
      .y1_valid (s5_valid[j+24]),
      .y1_tag   (s5_tag[5*(j+24) +: 5]),
      .y1_age   (s5_age[TW*(j+24) +: TW]),
      .y1_entry (s5_entry[TW*(j+24) +: TW])
    );
  end

  vperm_icg u_icg_xi (
    .clk     (clk),
    .en      (|s3_valid_q),
    .scan_en (scan_en),
    .gclk    (xi_clk)
  );

  always_ff @(posedge xi_clk) begin
    xi_data <= s5_data;
    xi_age <= s5_age;
    xi_entry <= s5_entry;
    for (int g = 0; g < 32; g++) begin
      xi_tag[3*g +: 3] <= s5_tag[5*g +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      xi_valid <= '0;
    end else begin
      xi_valid <= s5_valid;
    end
  end

  // REGISTER PORT, REGISTERS AND SENSOR
  logic        csr_req;
  logic        csr_we;
  logic [1:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        ts_en;
  logic [7:0]  ts_thr;
  logic [7:0]  ts_code;

  vperm_regport u_regport (
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_s_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .ts_en     (ts_en),
    .ts_thr    (ts_thr),
    .ts_code   (ts_code),
    .ts_alarm  (ts_alarm)
  );

  vperm_csr u_csr (
    .clk           (clk),
    .rst_n         (rst_s_n),
    .rp_rst_n      (rp_rst_clk_n),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .uop_done      (uop_done),
    .replay        (replay),
    .busy          (seq_busy),
    .gather_active (arb_busy)
  );

  vperm_ts u_ts (
    .clk   (rp_clk),
    .en    (ts_en),
    .thr   (ts_thr),
    .code  (ts_code),
    .alarm (ts_alarm)
  );

endmodule
