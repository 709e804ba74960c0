// Permute unit top: four lane-group partitions around the spine.
module vperm
  import vperm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rp_clk,
  input  logic          rp_rst_n,

  // SCAN
  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out,

  // MICRO-OP BUS
  input  logic          uop_valid,
  output logic          uop_ready,
  input  logic [63:0]   uop_data,

  // OPERAND BUS
  input  logic          op_valid,
  output logic          op_ready,
  input  logic [1023:0] op_data,

  // INDEX AND MASK BUS
  input  logic          ix_valid,
  output logic          ix_ready,
  input  logic [383:0]  ix_index,
  input  logic [31:0]   ix_mask,

  // RESULT BUS
  output logic          res_valid,
  output logic [1023:0] res_data,
  output logic [31:0]   res_we,
  output logic [4:0]    res_beat,
  output logic          res_last,

  // SCALAR RESULT
  output logic          red_valid,
  output logic [63:0]   red_data,

  // REGISTER PORT
  input  logic          rp_req,
  input  logic          rp_we,
  input  logic [7:0]    rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,

  // SENSOR ALARM
  output logic          ts_alarm
);

  // PARTITION-SPINE NETS
  logic             lg_rst_n;
  logic [1023:0]    xo_data;
  logic [31:0]      xo_valid;
  logic [159:0]     xo_tag;
  logic [32*TW-1:0] xo_age;
  logic [32*TW-1:0] xo_entry;
  logic [383:0]     xo_index;
  logic [1023:0]    xi_data;
  logic [31:0]      xi_valid;
  logic [95:0]      xi_tag;
  logic [32*TW-1:0] xi_age;
  logic [32*TW-1:0] xi_entry;
  logic             sq_in_valid;
  logic             sq_in_pop_op;
  logic             sq_in_pop_ix;
  logic             sq_in_net;
  logic             sq_in_fold;
  logic             sq_in_compress;
  logic             sq_in_first;
  logic             sq_in_sew64;
  logic [4:0]       sq_in_rot;
  logic [5:0]       sq_in_bound;
  logic             sq_in_load;
  logic [6:0]       sq_in_row;
  logic             sq_in_fwd;
  logic             sq_out_write;
  logic [5:0]       sq_out_split;
  logic             sq_out_hi_cur;
  logic [1:0]       sq_out_store;
  logic [31:0]      sq_out_we;
  logic             sq_out_ret;
  logic             sq_out_stage;
  logic [TW-1:0]    sq_out_entry;
  logic             sq_out_red;
  logic [2:0]       sq_out_red_op;
  logic             sq_out_red_first;
  logic             sq_out_red_phase;
  logic             sq_out_red_unsigned;
  logic             sq_out_sew64;
  logic [15:0]      sq_gnt_valid;
  logic [111:0]     sq_gnt_row;
  logic [15:0]      sq_gnt_half;
  logic [79:0]      sq_gnt_lane;
  logic [16*TW-1:0] sq_gnt_age;
  logic [16*TW-1:0] sq_gnt_entry;
  logic             sq_gnt_sew64;
  logic [31:0]      st_dlv;
  logic [63:0]      st_red [4];
  logic [3:0]       st_fold_half;

  // SPINE
  vperm_spine u_spine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rp_clk              (rp_clk),
    .rp_rst_n            (rp_rst_n),
    .scan_en             (scan_en),
    .lg_rst_n            (lg_rst_n),
    .uop_valid           (uop_valid),
    .uop_ready           (uop_ready),
    .uop_data            (uop_data),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_mask             (ix_mask),
    .res_valid           (res_valid),
    .res_beat            (res_beat),
    .res_last            (res_last),
    .red_valid           (red_valid),
    .red_data            (red_data),
    .rp_req              (rp_req),
    .rp_we               (rp_we),
    .rp_addr             (rp_addr),
    .rp_wdata            (rp_wdata),
    .rp_ack              (rp_ack),
    .rp_rdata            (rp_rdata),
    .ts_alarm            (ts_alarm),
    .xo_data             (xo_data),
    .xo_valid            (xo_valid),
    .xo_tag              (xo_tag),
    .xo_age              (xo_age),
    .xo_entry            (xo_entry),
    .xo_index            (xo_index),
    .xi_data             (xi_data),
    .xi_valid            (xi_valid),
    .xi_tag              (xi_tag),
    .xi_age              (xi_age),
    .xi_entry            (xi_entry),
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
    .sq_gnt_valid        (sq_gnt_valid),
    .sq_gnt_row          (sq_gnt_row),
    .sq_gnt_half         (sq_gnt_half),
    .sq_gnt_lane         (sq_gnt_lane),
    .sq_gnt_age          (sq_gnt_age),
    .sq_gnt_entry        (sq_gnt_entry),
    .sq_gnt_sew64        (sq_gnt_sew64),
    .st_dlv              (st_dlv),
    .st_red              (st_red[1]),
    .st_fold_half        (st_fold_half[0])
  );

  // LANE-GROUP PARTITIONS
  vperm_lg u_lg0 (
    .clk                 (clk),
    .rst_n               (lg_rst_n),
    .lg_id               (2'd0),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0]),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_data             (op_data[255:0]),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_index            (ix_index[95:0]),
    .ix_mask             (ix_mask),
    .res_data            (res_data[255:0]),
    .res_we              (res_we[7:0]),
    .xo_data             (xo_data[255:0]),
    .xo_valid            (xo_valid[7:0]),
    .xo_tag              (xo_tag[39:0]),
    .xo_age              (xo_age[8*TW-1:0]),
    .xo_entry            (xo_entry[8*TW-1:0]),
    .xo_index            (xo_index[95:0]),
    .xi_data             (xi_data[255:0]),
    .xi_valid            (xi_valid[7:0]),
    .xi_tag              (xi_tag[23:0]),
    .xi_age              (xi_age[8*TW-1:0]),
    .xi_entry            (xi_entry[8*TW-1:0]),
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
    .sq_out_write        (sq_out_write),
    .sq_out_split        (sq_out_split),
    .sq_out_hi_cur       (sq_out_hi_cur),
    .sq_out_store        (sq_out_store),
    .sq_out_we           (sq_out_we[7:0]),
    .sq_out_ret          (sq_out_ret),
    .sq_out_stage        (sq_out_stage),
    .sq_out_entry        (sq_out_entry),
    .sq_out_red          (sq_out_red),
    .sq_out_red_op       (sq_out_red_op),
    .sq_out_red_first    (sq_out_red_first),
    .sq_out_red_phase    (sq_out_red_phase),
    .sq_out_red_unsigned (sq_out_red_unsigned),
    .sq_out_sew64        (sq_out_sew64),
    .sq_gnt_valid        (sq_gnt_valid[3:0]),
    .sq_gnt_row          (sq_gnt_row[27:0]),
    .sq_gnt_half         (sq_gnt_half[3:0]),
    .sq_gnt_lane         (sq_gnt_lane[19:0]),
    .sq_gnt_age          (sq_gnt_age[4*TW-1:0]),
    .sq_gnt_entry        (sq_gnt_entry[4*TW-1:0]),
    .sq_gnt_sew64        (sq_gnt_sew64),
    .st_dlv              (st_dlv[7:0]),
    .st_red              (st_red[0]),
    .st_fold_half        (st_fold_half[0])
  );

  vperm_lg u_lg1 (
    .clk                 (clk),
    .rst_n               (lg_rst_n),
    .lg_id               (2'd1),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8]),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_data             (op_data[511:256]),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_index            (ix_index[191:96]),
    .ix_mask             (ix_mask),
    .res_data            (res_data[511:256]),
    .res_we              (res_we[15:8]),
    .xo_data             (xo_data[511:256]),
    .xo_valid            (xo_valid[15:8]),
    .xo_tag              (xo_tag[79:40]),
    .xo_age              (xo_age[8*TW*1 +: 8*TW]),
    .xo_entry            (xo_entry[8*TW*1 +: 8*TW]),
    .xo_index            (xo_index[191:96]),
    .xi_data             (xi_data[511:256]),
    .xi_valid            (xi_valid[15:8]),
    .xi_tag              (xi_tag[47:24]),
    .xi_age              (xi_age[8*TW*1 +: 8*TW]),
    .xi_entry            (xi_entry[8*TW*1 +: 8*TW]),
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
    .sq_out_write        (sq_out_write),
    .sq_out_split        (sq_out_split),
    .sq_out_hi_cur       (sq_out_hi_cur),
    .sq_out_store        (sq_out_store),
    .sq_out_we           (sq_out_we[15:8]),
    .sq_out_ret          (sq_out_ret),
    .sq_out_stage        (sq_out_stage),
    .sq_out_entry        (sq_out_entry),
    .sq_out_red          (sq_out_red),
    .sq_out_red_op       (sq_out_red_op),
    .sq_out_red_first    (sq_out_red_first),
    .sq_out_red_phase    (sq_out_red_phase),
    .sq_out_red_unsigned (sq_out_red_unsigned),
    .sq_out_sew64        (sq_out_sew64),
    .sq_gnt_valid        (sq_gnt_valid[7:4]),
    .sq_gnt_row          (sq_gnt_row[55:28]),
    .sq_gnt_half         (sq_gnt_half[7:4]),
    .sq_gnt_lane         (sq_gnt_lane[39:20]),
    .sq_gnt_age          (sq_gnt_age[4*TW*1 +: 4*TW]),
    .sq_gnt_entry        (sq_gnt_entry[4*TW*1 +: 4*TW]),
    .sq_gnt_sew64        (sq_gnt_sew64),
    .st_dlv              (st_dlv[15:8]),
    .st_red              (st_red[1]),
    .st_fold_half        (st_fold_half[1])
  );

  vperm_lg u_lg2 (
    .clk                 (clk),
    .rst_n               (lg_rst_n),
    .lg_id               (2'd2),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16]),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_data             (op_data[767:512]),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_index            (ix_index[287:192]),
    .ix_mask             (ix_mask),
    .res_data            (res_data[767:512]),
    .res_we              (res_we[23:16]),
    .xo_data             (xo_data[767:512]),
    .xo_valid            (xo_valid[23:16]),
    .xo_tag              (xo_tag[119:80]),
    .xo_age              (xo_age[8*TW*2 +: 8*TW]),
    .xo_entry            (xo_entry[8*TW*2 +: 8*TW]),
    .xo_index            (xo_index[287:192]),
    .xi_data             (xi_data[767:512]),
    .xi_valid            (xi_valid[23:16]),
    .xi_tag              (xi_tag[71:48]),
    .xi_age              (xi_age[8*TW*2 +: 8*TW]),
    .xi_entry            (xi_entry[8*TW*2 +: 8*TW]),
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
    .sq_out_write        (sq_out_write),
    .sq_out_split        (sq_out_split),
    .sq_out_hi_cur       (sq_out_hi_cur),
    .sq_out_store        (sq_out_store),
    .sq_out_we           (sq_out_we[23:16]),
    .sq_out_ret          (sq_out_ret),
    .sq_out_stage        (sq_out_stage),
    .sq_out_entry        (sq_out_entry),
    .sq_out_red          (sq_out_red),
    .sq_out_red_op       (sq_out_red_op),
    .sq_out_red_first    (sq_out_red_first),
    .sq_out_red_phase    (sq_out_red_phase),
    .sq_out_red_unsigned (sq_out_red_unsigned),
    .sq_out_sew64        (sq_out_sew64),
    .sq_gnt_valid        (sq_gnt_valid[11:8]),
    .sq_gnt_row          (sq_gnt_row[83:56]),
    .sq_gnt_half         (sq_gnt_half[11:8]),
    .sq_gnt_lane         (sq_gnt_lane[59:40]),
    .sq_gnt_age          (sq_gnt_age[4*TW*2 +: 4*TW]),
    .sq_gnt_entry        (sq_gnt_entry[4*TW*2 +: 4*TW]),
    .sq_gnt_sew64        (sq_gnt_sew64),
    .st_dlv              (st_dlv[23:16]),
    .st_red              (st_red[2]),
    .st_fold_half        (st_fold_half[2])
  );

  vperm_lg u_lg3 (
    .clk                 (clk),
    .rst_n               (lg_rst_n),
    .lg_id               (2'd3),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24]),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_data             (op_data[1023:768]),
    .ix_valid            (ix_valid),
    .ix_ready            (ix_ready),
    .ix_index            (ix_index[383:288]),
    .ix_mask             (ix_mask),
    .res_data            (res_data[1023:768]),
    .res_we              (res_we[31:24]),
    .xo_data             (xo_data[1023:768]),
    .xo_valid            (xo_valid[31:24]),
    .xo_tag              (xo_tag[159:120]),
    .xo_age              (xo_age[8*TW*3 +: 8*TW]),
    .xo_entry            (xo_entry[8*TW*3 +: 8*TW]),
    .xo_index            (xo_index[383:288]),
    .xi_data             (xi_data[1023:768]),
    .xi_valid            (xi_valid[31:24]),
    .xi_tag              (xi_tag[95:72]),
    .xi_age              (xi_age[8*TW*3 +: 8*TW]),
    .xi_entry            (xi_entry[8*TW*3 +: 8*TW]),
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
    .sq_out_write        (sq_out_write),
    .sq_out_split        (sq_out_split),
    .sq_out_hi_cur       (sq_out_hi_cur),
    .sq_out_store        (sq_out_store),
    .sq_out_we           (sq_out_we[31:24]),
    .sq_out_ret          (sq_out_ret),
    .sq_out_stage        (sq_out_stage),
    .sq_out_entry        (sq_out_entry),
    .sq_out_red          (sq_out_red),
    .sq_out_red_op       (sq_out_red_op),
    .sq_out_red_first    (sq_out_red_first),
    .sq_out_red_phase    (sq_out_red_phase),
    .sq_out_red_unsigned (sq_out_red_unsigned),
    .sq_out_sew64        (sq_out_sew64),
    .sq_gnt_valid        (sq_gnt_valid[15:12]),
    .sq_gnt_row          (sq_gnt_row[111:84]),
    .sq_gnt_half         (sq_gnt_half[15:12]),
    .sq_gnt_lane         (sq_gnt_lane[79:60]),
    .sq_gnt_age          (sq_gnt_age[4*TW*3 +: 4*TW]),
    .sq_gnt_entry        (sq_gnt_entry[4*TW*3 +: 4*TW]),
    .sq_gnt_sew64        (sq_gnt_sew64),
    .st_dlv              (st_dlv[31:24]),
    .st_red              (st_red[3]),
    .st_fold_half        (st_fold_half[3])
  );

  // The spine's own chains are stitched by the top flow.
  assign scan_out[36:32] = '0;

endmodule
