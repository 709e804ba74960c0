// Micro-op sequencer: input queues, slot issue to the partitions, result slots and output registers.
module vperm_seq
  import vperm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,             // synchronized

  // MICRO-OP, OPERAND AND INDEX HANDSHAKES
  input  logic            uop_valid,
  output logic            uop_ready,
  input  logic [63:0]     uop_data,
  input  logic            op_valid,
  output logic            op_ready,
  input  logic            ix_valid,
  output logic            ix_ready,
  input  logic [31:0]     ix_mask,

  // INPUT SLOT
  output logic            sq_in_valid,
  output logic            sq_in_pop_op,
  output logic            sq_in_pop_ix,
  output logic            sq_in_net,
  output logic            sq_in_fold,
  output logic            sq_in_compress,
  output logic            sq_in_first,
  output logic            sq_in_sew64,
  output logic [4:0]      sq_in_rot,
  output logic [5:0]      sq_in_bound,
  output logic            sq_in_load,
  output logic [6:0]      sq_in_row,
  output logic            sq_in_fwd,
  output logic            net_compress,      // stage 3 routes by rank this cycle

  // EAST SLOT
  output logic            sq_out_write,
  output logic [5:0]      sq_out_split,
  output logic            sq_out_hi_cur,
  output logic [1:0]      sq_out_store,
  output logic [31:0]     sq_out_we,
  output logic            sq_out_ret,
  output logic            sq_out_stage,
  output logic [TW-1:0]   sq_out_entry,
  output logic            sq_out_red,
  output logic [2:0]      sq_out_red_op,
  output logic            sq_out_red_first,
  output logic            sq_out_red_phase,
  output logic            sq_out_red_unsigned,
  output logic            sq_out_sew64,

  // GATHER ARBITER
  output logic            cmd_valid,
  input  logic            cmd_ready,
  output logic            cmd_sew64,
  output logic [1:0]      cmd_group,
  output logic [1:0]      cmd_lmul_log2,
  output logic [10:0]     cmd_vl,
  output logic            cmd_masked,
  output logic            ixb_valid,
  input  logic            ixb_ready,
  output logic [383:0]    ixb_index,
  output logic [31:0]     ixb_mask,
  input  logic [15:0]     gnt_valid,
  output logic [31:0]     dlv_lane,
  input  logic            ret_valid,
  input  logic [TW-1:0]   ret_tag,
  input  logic [4:0]      ret_beat,
  input  logic [31:0]     ret_we,
  input  logic            ret_last,
  input  logic            arb_busy,

  // PARTITION STATUS
  input  logic [383:0]    xo_index,
  input  logic [31:0]     st_dlv,
  input  logic [63:0]     st_red,
  input  logic            st_fold_half,

  // RESULT CONTROL AND SCALAR RESULT
  output logic            res_valid,
  output logic [4:0]      res_beat,
  output logic            res_last,
  output logic            red_valid,
  output logic [63:0]     red_data,

  // REGISTER EVENTS
  output logic            uop_done,
  output logic            busy
);

  // OPERATION KINDS
  localparam logic [2:0] K_NOP = 3'd0;
  localparam logic [2:0] K_LOAD = 3'd1;
  localparam logic [2:0] K_SUP = 3'd2;
  localparam logic [2:0] K_SDN = 3'd3;
  localparam logic [2:0] K_GATH = 3'd4;
  localparam logic [2:0] K_COMP = 3'd5;
  localparam logic [2:0] K_RED = 3'd6;

  // SEQUENCER PHASES
  localparam logic [3:0] P_WAITG = 4'd0;
  localparam logic [3:0] P_DISC = 4'd1;
  localparam logic [3:0] P_SRC = 4'd2;
  localparam logic [3:0] P_PH1 = 4'd3;
  localparam logic [3:0] P_IDENT = 4'd4;
  localparam logic [3:0] P_RWAIT = 4'd5;
  localparam logic [3:0] P_FOLD = 4'd6;
  localparam logic [3:0] P_TAIL = 4'd7;
  localparam logic [3:0] P_FLUSH = 4'd8;
  localparam logic [3:0] P_ZERO = 4'd9;
  localparam logic [3:0] P_GATH = 4'd10;
  localparam logic [3:0] P_EMPTY = 4'd11;

  // Five idle cycles let the last fold ALU step write the accumulator before the next
  // fold reads it at stage 0.
  localparam logic [2:0] FOLD_GAP = 3'd5;

  // WAKE-UP AFTER RESET
  logic [1:0] wake_q;
  logic       awake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= '0;
    end else if (wake_q != 2'd3) begin
      wake_q <= wake_q + 2'd1;
    end
  end

  assign awake = wake_q == 2'd3;

  // MICRO-OP QUEUE
  logic        uop_take;
  logic        uq_pop;
  logic [1:0]  uq_wr;
  logic [1:0]  uq_rd;
  logic [1:0]  uq_next;
  logic        uq_present;
  logic        uq_aged;
  logic        uq_second;
  logic [1:0]  uq_count;
  logic [63:0] uq_data [3];
  logic [63:0] uq_head;

  assign uop_take = uop_valid & uop_ready;
  assign uq_head = uq_data[uq_rd];

  vperm_queue_ctl u_uq (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (uop_take),
    .pop     (uq_pop),
    .wr      (uq_wr),
    .rd      (uq_rd),
    .rd_next (uq_next),
    .present (uq_present),
    .aged    (uq_aged),
    .second  (uq_second),
    .count   (uq_count)
  );

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (uop_take && uq_wr == 2'(e)) begin
        uq_data[e] <= uop_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_ready <= 1'b0;
    end else begin
      uop_ready <= awake & ((3'(uq_count) + 3'(uop_ready) - 3'(uq_pop)) <= 3'd2);
    end
  end

  // OPERAND AND INDEX QUEUES
  // Same control as in the partitions, so both sides agree on every slot.
  logic        op_take;
  logic        ix_take;
  logic        go;
  logic        op_pop;
  logic        ix_pop;
  logic [1:0]  opq_wr;
  logic [1:0]  opq_rd;
  logic [1:0]  opq_next;
  logic        opq_present;
  logic        opq_aged;
  logic        opq_second;
  logic [1:0]  opq_count;
  logic [1:0]  ixq_wr;
  logic [1:0]  ixq_rd;
  logic [1:0]  ixq_next;
  logic        ixq_present;
  logic        ixq_aged;
  logic        ixq_second;
  logic [1:0]  ixq_count;
  logic [31:0] ixq_mask [3];
  logic [31:0] ix_head_mask;
  logic [31:0] ix_behind_mask;
  logic        ix_next_seen;
  logic [7:0]  op_credit_q;                  // operand beats admitted and not yet taken
  logic [7:0]  ix_credit_q;
  logic [6:0]  op_add_q;                     // admitted in the previous cycle, not yet counted
  logic [6:0]  ix_add_q;
  logic        op_take_q;
  logic        ix_take_q;
  logic        ix_settled;                   // every admitted index beat is taken or being taken

  assign op_take = op_valid & op_ready;
  assign ix_take = ix_valid & ix_ready;
  assign op_pop = go & sq_in_pop_op;
  assign ix_pop = go & sq_in_pop_ix;
  // The compress counts select their masks with a one-hot copy of the head pointer, which
  // keeps their load off the queue control's own pointer.
  logic [2:0]  ixq_head;
  logic [2:0]  ixq_behind;                   // entry behind the head, one-hot
  logic [31:0] ix_count_head;                // head mask for the compress counts

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ixq_head <= 3'b001;
      ixq_behind <= 3'b010;
    end else begin
      ixq_head <= 3'b001 << ixq_next;
      ixq_behind <= (ixq_next == 2'd2) ? 3'b001 : 3'b010 << ixq_next;
    end
  end

  assign ix_head_mask = ixq_mask[ixq_rd];

  always_comb begin
    ix_count_head = '0;
    ix_behind_mask = '0;
    for (int e = 0; e < 3; e++) begin
      ix_count_head = ix_count_head | (ixq_head[e] ? ixq_mask[e] : 32'd0);
      ix_behind_mask = ix_behind_mask | (ixq_behind[e] ? ixq_mask[e] : 32'd0);
    end
  end
  assign ix_next_seen = ix_pop ? ixq_second : ixq_present;

  vperm_queue_ctl u_opq (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (op_take),
    .pop     (op_pop),
    .wr      (opq_wr),
    .rd      (opq_rd),
    .rd_next (opq_next),
    .present (opq_present),
    .aged    (opq_aged),
    .second  (opq_second),
    .count   (opq_count)
  );

  vperm_queue_ctl u_ixq (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (ix_take),
    .pop     (ix_pop),
    .wr      (ixq_wr),
    .rd      (ixq_rd),
    .rd_next (ixq_next),
    .present (ixq_present),
    .aged    (ixq_aged),
    .second  (ixq_second),
    .count   (ixq_count)
  );

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (ix_take && ixq_wr == 2'(e)) begin
        ixq_mask[e] <= ix_mask;
      end
    end
  end

  assign go = sq_in_valid
            & (~sq_in_pop_op | opq_present)
            & (~sq_in_pop_ix | (sq_in_compress ? ixq_aged : ixq_present));

  // DECODE, FIRST STAGE: FIELDS AND CLAMPED VL
  logic        a_valid;
  logic        a_move;
  logic [2:0]  a_kind;
  logic        a_sew64;
  logic [1:0]  a_lmul;
  logic        a_masked;
  logic [1:0]  a_group;
  logic        a_uns;
  logic [2:0]  a_red_op;
  logic [10:0] a_vl;
  logic [10:0] a_vl_minus;                   // vl - 1
  logic [10:0] a_room;                       // VLMAX - vl
  logic [10:0] a_vlmax;
  logic [15:0] a_off;

  assign uq_pop = uq_present & (~a_valid | a_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (uq_pop) begin
      a_valid <= 1'b1;
    end else if (a_move) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (uq_pop) begin
      logic [10:0] vlmax;
      vlmax = (uq_head[4] ? 11'd64 : 11'd128) << uq_head[6:5];
      case (uq_head[3:0])
        OPC_LOAD: a_kind <= K_LOAD;
        OPC_SLIDEUP: a_kind <= K_SUP;
        OPC_SLIDEDOWN: a_kind <= K_SDN;
        OPC_GATHER: a_kind <= K_GATH;
        OPC_COMPRESS: a_kind <= K_COMP;
        OPC_REDSUM, OPC_REDMIN, OPC_REDMAX, OPC_REDAND, OPC_REDOR, OPC_REDXOR: a_kind <= K_RED;
        default: a_kind <= K_NOP;
      endcase
      a_sew64 <= uq_head[4];
      a_lmul <= uq_head[6:5];
      a_masked <= uq_head[7];
      a_group <= uq_head[9:8];
      a_uns <= uq_head[10];
      a_red_op <= 3'(uq_head[3:0] - OPC_REDSUM);
      a_vl <= (uq_head[26:16] > vlmax) ? vlmax : uq_head[26:16];
      a_vl_minus <= (uq_head[26:16] > vlmax) ? vlmax - 11'd1 : uq_head[26:16] - 11'd1;
      a_room <= (uq_head[26:16] > vlmax) ? 11'd0 : vlmax - uq_head[26:16];
      a_vlmax <= vlmax;
      a_off <= uq_head[47:32];
    end
  end

  // DECODE, SECOND STAGE: BEAT NUMBERS
  logic        b_valid;
  logic        b_move;
  logic [2:0]  b_kind;
  logic        b_sew64;
  logic [1:0]  b_lmul;
  logic        b_masked;
  logic [1:0]  b_group;
  logic        b_uns;
  logic [2:0]  b_red_op;
  logic [10:0] b_vl;
  logic [4:0]  b_last;                       // last result beat
  logic [5:0]  b_last_count;                 // elements in the last result beat
  logic [4:0]  b_r;                          // slide amount within a beat, elements
  logic [4:0]  b_j0;                         // beat of the offset
  logic [5:0]  b_top;                        // last source beat of a slide
  logic [5:0]  b_beats;                      // result beats below vl
  logic        b_empty;
  logic        b_far;                        // slide-down by VLMAX or more: no source beat

  assign a_move = a_valid & (~b_valid | b_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
    end else if (b_move) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      logic [10:0] vl_minus;
      logic [4:0]  last;
      logic [16:0] reach;
      logic [16:0] last_source;

      // A slide-down reaches past VLMAX - 1 exactly when its offset exceeds VLMAX - vl.
      vl_minus = a_vl_minus;
      last = a_sew64 ? vl_minus[8:4] : vl_minus[9:5];
      if (a_kind == K_SUP) begin
        reach = {6'b0, vl_minus} - {1'b0, a_off};
        last_source = reach;
      end else begin
        reach = {6'b0, vl_minus} + {1'b0, a_off};
        last_source = ({1'b0, a_off} > {6'b0, a_room}) ? {6'b0, a_vlmax} - 17'd1 : reach;
      end

      b_kind <= a_kind;
      b_sew64 <= a_sew64;
      b_lmul <= a_lmul;
      b_masked <= a_masked;
      b_group <= a_group;
      b_uns <= a_uns;
      b_red_op <= a_red_op;
      b_vl <= a_vl;
      b_last <= last;
      b_last_count <= (a_sew64 ? {2'b0, vl_minus[3:0]} : {1'b0, vl_minus[4:0]}) + 6'd1;
      b_r <= a_sew64 ? {1'b0, a_off[3:0]} : a_off[4:0];
      b_j0 <= a_sew64 ? a_off[8:4] : a_off[9:5];
      b_top <= a_sew64 ? last_source[9:4] : {1'b0, last_source[9:5]};
      b_beats <= (a_vl == 11'd0) ? 6'd0 : {1'b0, last} + 6'd1;
      b_empty <= (a_kind == K_SUP) ? ({5'b0, a_vl} <= a_off) : (a_vl == 11'd0);
      b_far <= {5'b0, a_vlmax} <= a_off;
    end
  end

  // DECODE, THIRD STAGE: SLOTS AND END CASES
  logic [5:0]  d_n;                          // operand beats
  logic [5:0]  d_nix;                        // index and mask beats
  logic [5:0]  d_rem;                        // slots issued by the op, empty write included
  logic        d_flush;                      // slide-up writes one beat after its last source
  logic        d_owes;                       // last source slot leaves an owed write
  logic        d_tail_flush;                 // flush slot ahead of zero beats, or of a masked slide-up
  logic        d_zeros;                      // slide-down zero beats after the source beats
  logic [3:0]  d_phase;                      // first phase
  logic [5:0]  d_left;                       // first value of left_q
  logic [4:0]  d_rot;                        // rotation of a source slot, granules
  logic [31:0] d_last_lanes;                 // lanes of the last beat below vl

  // First phase of a micro-op, once earlier gathers are out of the way.
  function automatic logic [3:0] first_phase(input logic [2:0] kind, input logic empty,
                                             input logic masked, input logic [4:0] j0,
                                             input logic [5:0] n, input logic [5:0] nix);
    logic [3:0] p;
    case (kind)
      K_LOAD: p = P_SRC;
      K_SUP: p = (masked && (empty ? (nix != 6'd0) : (j0 != 5'd0))) ? P_DISC : empty ? P_EMPTY : P_SRC;
      K_SDN: p = empty ? P_EMPTY : (n == 6'd0) ? P_ZERO : P_SRC;
      K_COMP: p = empty ? P_EMPTY : P_SRC;
      K_RED: p = (n == 6'd0) ? P_IDENT : P_SRC;
      K_GATH: p = P_GATH;
      default: p = P_TAIL;
    endcase
    return p;
  endfunction

  always_comb begin
    logic [5:0] reach_beats;

    d_flush = 1'b0;
    d_n = '0;
    d_nix = '0;
    d_rem = '0;
    reach_beats = '0;

    case (b_kind)
      K_LOAD: begin
        d_n = 6'd4 << b_lmul;
        d_rem = d_n;
      end
      K_SUP: begin
        d_nix = b_masked ? b_beats : 6'd0;
        if (!b_empty) begin
          reach_beats = {1'b0, b_j0} + b_top;
          d_n = b_top + 6'd1;
          d_flush = reach_beats < {1'b0, b_last};
          d_rem = b_masked ? reach_beats + 6'd1 + 6'(d_flush) : d_n;
        end else begin
          d_rem = d_nix + 6'd1;
        end
      end
      K_SDN: begin
        d_nix = b_masked ? b_beats : 6'd0;
        if (!b_empty && !b_far) begin
          d_n = b_top - {1'b0, b_j0} + 6'd1;
        end
        if (!b_empty) begin
          // zero beats up to the last result beat, and the flush slot of a split slide
          if (d_n <= {1'b0, b_last}) begin
            d_rem = {1'b0, b_last} + 6'd1 + 6'((b_r != 5'd0) && (d_n != 6'd0));
          end else begin
            d_rem = d_n;
          end
        end else begin
          d_rem = 6'd1;
        end
      end
      K_GATH: begin
        d_nix = b_beats;
        d_rem = b_beats;
      end
      K_COMP: begin
        d_n = b_beats;
        d_nix = b_beats;
        d_rem = b_empty ? 6'd1 : b_beats;
      end
      K_RED: begin
        d_n = b_beats;
        d_nix = b_masked ? b_beats : 6'd0;
      end
      default: begin
      end
    endcase

    d_owes = ((b_kind == K_SDN) & (b_r != 5'd0) & ((d_n - 6'd1) == {1'b0, b_last}))
           | ((b_kind == K_SUP) & d_flush & ~b_masked);
    d_tail_flush = ((b_kind == K_SDN) & (b_r != 5'd0) & ((d_n - 6'd1) < {1'b0, b_last}))
                 | ((b_kind == K_SUP) & d_flush & b_masked);
    d_zeros = d_n <= {1'b0, b_last};
    d_phase = first_phase(b_kind, b_empty, b_masked, b_j0, d_n, d_nix);
    d_left = (b_kind == K_SUP) ? (b_empty ? d_nix : {1'b0, b_j0}) : d_nix;
    d_rot = (b_kind == K_SDN) ? 5'(6'd32 - ({1'b0, b_r} << b_sew64)) : 5'({1'b0, b_r} << b_sew64);
    for (int lane = 0; lane < 32; lane++) begin
      d_last_lanes[lane] = (6'(lane) < (b_last_count << b_sew64)) & (~b_sew64 | (lane % 2 == 0));
    end
  end

  // NEXT MICRO-OP
  logic        nx_valid;
  logic        nx_admitted;
  logic [2:0]  nx_kind;
  logic        nx_sew64;
  logic [1:0]  nx_lmul;
  logic        nx_masked;
  logic [1:0]  nx_group;
  logic        nx_uns;
  logic [2:0]  nx_red_op;
  logic [10:0] nx_vl;
  logic [4:0]  nx_last;
  logic [5:0]  nx_last_count;
  logic [4:0]  nx_r;
  logic [4:0]  nx_j0;
  logic [5:0]  nx_n;
  logic [5:0]  nx_nix;
  logic [5:0]  nx_rem;
  logic        nx_empty;
  logic        nx_owes;
  logic        nx_tail_flush;
  logic        nx_drains;                    // no late write may leave with the first write
  logic        nx_zeros;
  logic [3:0]  nx_phase;
  logic [5:0]  nx_left;
  logic [4:0]  nx_rot;
  logic [31:0] nx_last_lanes;
  logic        nx_one_src;                   // a single source beat
  logic        nx_two_src;
  logic        nx_one_beat;                  // a single result beat
  logic        nx_take;                      // the sequencer starts the next micro-op
  logic        admit_nx;
  logic        admit_cur;
  logic        nx_ix_admitted;                // index and mask beats of the next micro-op admitted
  logic        admit_ix_nx;
  logic        admit_ix_cur;

  assign b_move = b_valid & (~nx_valid | nx_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nx_valid <= 1'b0;
      nx_admitted <= 1'b0;
      nx_ix_admitted <= 1'b0;
    end else if (b_move) begin
      nx_valid <= 1'b1;
      nx_admitted <= 1'b0;
      nx_ix_admitted <= 1'b0;
    end else if (nx_take) begin
      nx_valid <= 1'b0;
      nx_admitted <= 1'b0;
      nx_ix_admitted <= 1'b0;
    end else begin
      if (admit_nx) begin
        nx_admitted <= 1'b1;
      end
      if (admit_ix_nx) begin
        nx_ix_admitted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_move) begin
      nx_kind <= b_kind;
      nx_sew64 <= b_sew64;
      nx_lmul <= b_lmul;
      nx_masked <= b_masked;
      nx_group <= b_group;
      nx_uns <= b_uns;
      nx_red_op <= b_red_op;
      nx_vl <= b_vl;
      nx_last <= b_last;
      nx_last_count <= b_last_count;
      nx_r <= b_r;
      nx_j0 <= (b_kind == K_SUP && !b_empty) ? b_j0 : 5'd0;
      nx_n <= d_n;
      nx_nix <= d_nix;
      nx_rem <= d_rem;
      nx_empty <= b_empty;
      nx_owes <= d_owes;
      nx_tail_flush <= d_tail_flush;
      nx_drains <= (b_kind == K_RED) | (b_kind == K_COMP) | ((b_kind == K_SUP) & d_flush);
      nx_zeros <= d_zeros;
      nx_phase <= d_phase;
      nx_left <= d_left;
      nx_rot <= d_rot;
      nx_last_lanes <= d_last_lanes;
      nx_one_src <= d_n == 6'd1;
      nx_two_src <= d_n == 6'd2;
      nx_one_beat <= b_last == 5'd0;
    end
  end

  // CURRENT MICRO-OP AND SEQUENCER STATE
  logic        cur_active;
  logic        cur_admitted;
  logic        cur_ix_admitted;
  logic [2:0]  cur_kind;
  logic        cur_sew64;
  logic [1:0]  cur_lmul;
  logic        cur_masked;
  logic [1:0]  cur_group;
  logic        cur_uns;
  logic [2:0]  cur_red_op;
  logic [10:0] cur_vl;
  logic [4:0]  cur_last;
  logic [5:0]  cur_last_count;
  logic [4:0]  cur_r;
  logic [4:0]  cur_j0;
  logic [5:0]  cur_n;
  logic [5:0]  cur_nix;
  logic        cur_empty;
  logic        cur_owes;
  logic        cur_tail_flush;
  logic        cur_drains;
  logic        cur_zeros;
  logic [3:0]  cur_phase;
  logic [5:0]  cur_left;
  logic [4:0]  cur_rot;
  logic [31:0] cur_last_lanes;

  logic [3:0]  phase_q;
  logic [5:0]  count_q;                      // source beats issued, or zero beat index
  logic [5:0]  src_left_q;                   // source slots left
  logic [5:0]  to_last_q;                    // last result beat minus count_q
  logic        first_q;                      // count_q is zero
  logic        last_src_q;                   // the next source slot is the last
  logic        at_last_q;                    // count_q is the last result beat
  logic [5:0]  left_q;                       // discard, wait or index beats left
  logic [2:0]  fold_q;
  logic [4:0]  fill_q;                       // compress elements held for the next beat
  logic [4:0]  beat_q;                       // compress result beat
  logic        ph1_fold_q;                   // second ALU pass belongs to a fold
  logic [5:0]  rem_q;
  logic [5:0]  sel_q;                        // selected elements of the offered compress beat
  logic [5:0]  sel_count_q [4];              // the four candidates of sel_q
  logic [1:0]  sel_pick_q;
  logic [3:0]  sel_over;                     // fill plus the candidate count exceeds a beat

  // Owed write: the last write of a finished micro-op, issued alone or with the next
  // micro-op's first slot when that slot writes nothing itself.
  logic        owed_q;
  logic [4:0]  owed_beat;
  logic [5:0]  owed_split;
  logic [5:0]  owed_count;
  logic        owed_use_mask;                // masked slide-down: the owed slot takes the mask beat
  logic        owed_sew64;

  // Second ALU pass repeats the first pass's lane enables.
  logic        ph1_first;
  logic [5:0]  ph1_count;
  logic        ph1_use_mask;
  logic [31:0] ph1_mask;
  logic        ph1_done;

  logic        cmd_pend_q;
  logic        two_pass;
  logic [5:0]  epb;

  assign two_pass = st_fold_half;
  assign epb = cur_sew64 ? 6'd16 : 6'd32;

  // SLOT OFFERED THIS CYCLE
  // The state registers describe the slot on sq_in_*. o_owed_alone marks a slot that only
  // carries an owed write, and o_drain a slot that only lets a late write leave.
  logic        o_owed_alone;
  logic        o_fused;
  logic        o_late_fused;                 // owed write with a first slide slot that writes
  logic        o_drain;
  logic        owed_goes;                    // the owed write leaves in this cycle
  logic        late_q;                       // a late write is held and leaves in this cycle
  logic        n_late;

  // NEXT-STATE AND NEXT-SLOT LOGIC
  logic        n_active;
  logic [3:0]  n_phase;
  logic [5:0]  n_count;
  logic [5:0]  n_left;
  logic [2:0]  n_fold;
  logic [4:0]  n_fill;
  logic [4:0]  n_beat;
  logic        n_ph1_fold;
  logic [5:0]  n_rem;
  logic        n_owed;
  logic        n_owed_pops;                  // the pending owed write takes its mask beat
  logic        n_cmd_pend;
  logic        count_up;
  logic        c_active;                     // next slot's state if the current micro-op goes on
  logic [3:0]  c_phase;
  logic [4:0]  c_count;
  logic        c_first;
  logic        c_last_src;
  logic [5:0]  c_left;
  logic [2:0]  c_fold;
  logic        n_first;
  logic        n_last_src;
  logic        n_at_last;
  logic        set_owed;
  logic [4:0]  set_owed_beat;
  logic [5:0]  set_owed_split;
  logic [5:0]  set_owed_count;
  logic        set_owed_use_mask;
  logic        op_finish;
  logic        gather_clear;
  logic [5:0]  ixb_room;
  logic        ixb_fwd_d1;
  logic        ixb_take;
  logic        ixb_pop;
  logic [1:0]  ixb_count;

  logic       adv;
  logic [1:0] cmd_recent_q;

  assign adv = go & ~o_owed_alone & ~o_drain;

  // An owed write that takes its mask beat leaves only with its slot.
  assign owed_goes = (o_owed_alone | o_fused | o_late_fused) & (go | ~owed_use_mask);

  // The arbiter raises busy a cycle after it takes a command, so the command handshake
  // itself holds the gather stream open for two more cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_recent_q <= '0;
    end else begin
      cmd_recent_q <= {cmd_recent_q[0], cmd_valid & cmd_ready};
    end
  end

  assign gather_clear = ~arb_busy & ~cmd_pend_q & ~(|cmd_recent_q) & (ixb_count == 2'd0)
                      & ~ixb_fwd_d1;

  // Slots ahead of the next micro-op's first operand slot, for admitting its beats early. A
  // pending owed write, a drain slot still to come and the mask beats that a masked slide-up
  // discards first count too. A compress waits one cycle longer for its mask, so it is admitted
  // one slot earlier.
  logic       near_end;
  logic [5:0] nx_lead;
  logic [6:0] slots_ahead;
  logic       drain_due;                     // a drain slot comes before the current first write

  assign nx_lead = ((nx_kind == K_SUP) & nx_masked & ~nx_empty) ? {1'b0, nx_j0} : 6'd0;

  // A reduction's last slots: the last fold, its second ALU pass when the partitions have
  // fewer than eight fold ALUs, and the tail cycle, which offers no slot.
  logic [5:0] red_ahead;
  logic       last_fold;

  assign last_fold = fold_q == (cur_sew64 ? 3'd3 : 3'd4);

  always_comb begin
    red_ahead = 6'd40;
    if (phase_q == P_TAIL) begin
      red_ahead = 6'd1;
    end else if ((phase_q == P_PH1) && ph1_fold_q && last_fold) begin
      red_ahead = 6'd2;
    end else if ((phase_q == P_FOLD) && last_fold) begin
      red_ahead = two_pass ? 6'd3 : 6'd2;
    end
  end

  assign drain_due = late_q & first_q & cur_drains;

  // Slots that the current micro-op still leaves behind: its owed write, unless the next
  // micro-op's first slide slot takes it along, and the drain slot in front of a next
  // micro-op that drains while a late write is still held. A masked slide-down's owed write
  // joins only a slide-down that starts without a write. A compress's owed write is known only
  // at its last source slot.
  logic nx_takes_owed;
  logic owes_ahead;
  logic drain_ahead;

  assign nx_takes_owed = (nx_phase == P_SRC)
                       & (cur_masked ? ((nx_kind == K_SDN) & (nx_r != 5'd0))
                                     : ((nx_kind == K_SDN) | ((nx_kind == K_SUP) & ~nx_drains)));
  assign owes_ahead = (phase_q == P_SRC)
                    & ((((cur_kind == K_SDN) | (cur_kind == K_SUP)) & cur_owes & ~nx_takes_owed)
                       | ((cur_kind == K_COMP) & sq_in_valid & last_src_q & sel_over[sel_pick_q]));
  assign drain_ahead = (late_q | o_late_fused) & nx_drains & (rem_q <= 6'd1);
  assign slots_ahead = (phase_q == P_WAITG) ? 7'd127
                     : (cur_kind == K_RED)
                       ? {1'b0, red_ahead} + 7'(owed_q) + 7'(drain_due) + {1'b0, nx_lead}
                       : {1'b0, rem_q} + 7'(owed_q) + 7'(owes_ahead) + 7'(drain_due | drain_ahead)
                         + {1'b0, nx_lead};

  // The count takes the offered slot as going in this cycle. While it waits for its operand
  // beat, the next micro-op's beats would queue behind that beat and every slot after it.
  logic op_waits;

  assign op_waits = sq_in_valid & sq_in_pop_op & ~opq_present;

  always_comb begin
    near_end = 1'b0;
    if (!cur_active) begin
      near_end = 1'b1;
    end else begin
      case (cur_kind)
        K_GATH: near_end = (phase_q == P_GATH) & (left_q <= 6'd2);
        K_NOP: near_end = 1'b1;
        default: near_end = ~op_waits & (slots_ahead <= ((nx_kind == K_COMP) ? 7'd3 : 7'd2));
      endcase
    end
  end

  // An unmasked slide takes no operand beat while the current micro-op still waits for a mask
  // beat, because its results count from the operand beat alone. A micro-op that uses the mask
  // needs no such wait, since its mask beats queue behind the current one's.
  assign ix_settled = nx_masked | (nx_kind == K_COMP)
                    | ((ix_credit_q + {1'b0, ix_add_q} - 8'(ix_take_q))
                       <= (nx_ix_admitted ? {2'b0, nx_nix} : 8'd0));

  // The owed write of a masked slide-down waits for its mask beat, which heads the index queue
  // once it is taken, since every earlier mask beat has gone with its slot. Until then a current
  // micro-op whose results count from its operand beats alone takes none of them, and the next
  // micro-op is not admitted either, because its credits would let the current one's beats in.
  // A masked micro-op or a compress counts from its own mask beats, which come after that one.
  logic owed_mask_wait;

  assign owed_mask_wait = owed_q & owed_use_mask & ~ixq_present & cur_active & ~cur_masked
                        & (cur_kind != K_COMP);
  assign admit_nx = nx_valid & ~nx_admitted & near_end & ix_settled & ~owed_mask_wait
                  & ((nx_kind == K_GATH) | (nx_kind == K_NOP)
                     | (gather_clear & ~(cur_active & (cur_kind == K_GATH))));

  always_comb begin
    logic [5:0] total;
    logic       completes;

    n_active = cur_active;
    n_phase = phase_q;
    n_left = left_q;
    n_fold = fold_q;
    n_fill = fill_q;
    n_beat = beat_q;
    n_ph1_fold = ph1_fold_q;
    n_rem = rem_q;
    n_owed = owed_q;
    n_cmd_pend = cmd_pend_q & ~(cmd_valid & cmd_ready);
    set_owed = 1'b0;
    set_owed_beat = '0;
    set_owed_split = 6'd32;
    set_owed_count = '0;
    set_owed_use_mask = 1'b0;
    op_finish = 1'b0;
    count_up = 1'b0;
    total = {1'b0, fill_q} + sel_q;
    completes = total >= epb;

    // owed write leaves with this slot, or alone when a fused slot waits
    if (owed_goes) begin
      n_owed = 1'b0;
    end

    if (cur_active) begin
      if (adv && rem_q != 6'd0) begin
        n_rem = rem_q - 6'd1;
      end

      case (phase_q)
        P_WAITG: begin
          if (gather_clear) begin
            n_phase = cur_phase;
            n_left = cur_left;
          end
        end

        P_DISC: begin
          if (adv) begin
            n_left = left_q - 6'd1;
            if (left_q == 6'd1) begin
              n_phase = cur_empty ? P_EMPTY : P_SRC;
            end
          end
        end

        P_EMPTY: begin
          if (adv) begin
            op_finish = 1'b1;
          end
        end

        P_SRC: begin
          if (adv) begin
            count_up = 1'b1;
            case (cur_kind)
              K_LOAD: begin
                if (last_src_q) begin
                  op_finish = 1'b1;
                end
              end
              K_SUP: begin
                if (last_src_q) begin
                  if (cur_tail_flush) begin
                    n_phase = P_FLUSH;
                  end else begin
                    op_finish = 1'b1;
                    if (cur_owes) begin
                      set_owed = 1'b1;
                      set_owed_beat = cur_j0 + 5'(cur_n);
                      set_owed_split = {1'b0, cur_r} << cur_sew64;
                      set_owed_count = cur_last_count;
                    end
                  end
                end
              end
              K_SDN: begin
                if (last_src_q) begin
                  if (cur_owes) begin
                    op_finish = 1'b1;
                    set_owed = 1'b1;
                    set_owed_beat = cur_last;
                    set_owed_split = 6'd32 - ({1'b0, cur_r} << cur_sew64);
                    set_owed_count = cur_last_count;
                    set_owed_use_mask = cur_masked;
                  end else if (cur_tail_flush) begin
                    n_phase = P_FLUSH;
                  end else if (cur_zeros) begin
                    n_phase = P_ZERO;
                  end else begin
                    op_finish = 1'b1;
                  end
                end
              end
              K_COMP: begin
                n_fill = completes ? 5'(total - epb) : total[4:0];
                n_beat = beat_q + 5'(completes);
                if (last_src_q) begin
                  op_finish = 1'b1;
                  if (sel_over[sel_pick_q]) begin
                    set_owed = 1'b1;
                    set_owed_beat = n_beat;
                    set_owed_count = {1'b0, n_fill};
                  end
                end
              end
              K_RED: begin
                if (two_pass) begin
                  n_phase = P_PH1;
                  n_ph1_fold = 1'b0;
                  count_up = 1'b0;
                end else if (last_src_q) begin
                  n_phase = P_RWAIT;
                  n_left = {3'b0, FOLD_GAP};
                  n_fold = '0;
                end
              end
              default: begin
              end
            endcase
          end
        end

        P_PH1: begin
          if (adv) begin
            if (ph1_fold_q) begin
              if (last_fold) begin
                n_phase = P_TAIL;
              end else begin
                n_phase = P_RWAIT;
                n_left = {3'b0, FOLD_GAP};
                n_fold = fold_q + 3'd1;
              end
            end else if (cur_n == 6'd0) begin
              n_phase = P_TAIL;
            end else begin
              count_up = 1'b1;
              if (last_src_q) begin
                n_phase = P_RWAIT;
                n_left = {3'b0, FOLD_GAP};
                n_fold = '0;
              end else begin
                n_phase = P_SRC;
              end
            end
          end
        end

        P_IDENT: begin
          if (adv) begin
            n_phase = two_pass ? P_PH1 : P_TAIL;
            n_ph1_fold = 1'b0;
          end
        end

        P_RWAIT: begin
          n_left = left_q - 6'd1;
          if (left_q == 6'd1) begin
            n_phase = P_FOLD;
          end
        end

        P_FOLD: begin
          if (adv) begin
            if (two_pass) begin
              n_phase = P_PH1;
              n_ph1_fold = 1'b1;
            end else if (last_fold) begin
              n_phase = P_TAIL;
            end else begin
              n_phase = P_RWAIT;
              n_left = {3'b0, FOLD_GAP};
              n_fold = fold_q + 3'd1;
            end
          end
        end

        P_TAIL: begin
          op_finish = 1'b1;
        end

        P_FLUSH: begin
          if (adv) begin
            if (cur_kind == K_SDN && cur_zeros) begin
              n_phase = P_ZERO;
            end else begin
              op_finish = 1'b1;
            end
          end
        end

        P_ZERO: begin
          if (adv) begin
            count_up = 1'b1;
            if (at_last_q) begin
              op_finish = 1'b1;
            end
          end
        end

        P_GATH: begin
          if (adv) begin
            n_left = left_q - 6'd1;
          end
          if ((left_q == 6'd0 || (adv && left_q == 6'd1)) && !n_cmd_pend) begin
            op_finish = 1'b1;
          end
        end

        default: begin
          op_finish = 1'b1;
        end
      endcase
    end

    if (set_owed) begin
      n_owed = 1'b1;
    end

    // count and its flags
    n_count = count_q + 6'(count_up);
    n_first = first_q & ~count_up;
    n_last_src = count_up ? (src_left_q == 6'd2) : last_src_q;
    n_at_last = count_up ? (to_last_q == 6'd1) : at_last_q;

    c_active = n_active & ~op_finish;
    c_phase = n_phase;
    c_count = n_count[4:0];
    c_first = n_first;
    c_last_src = n_last_src;
    c_left = n_left;
    c_fold = n_fold;

    // start of the next micro-op
    nx_take = 1'b0;
    if (op_finish || !cur_active) begin
      n_active = 1'b0;
      if (nx_valid) begin
        nx_take = 1'b1;
        n_active = 1'b1;
        n_count = '0;
        n_first = 1'b1;
        n_last_src = nx_one_src;
        n_at_last = nx_one_beat;
        n_fill = '0;
        n_beat = '0;
        n_fold = '0;
        n_rem = nx_rem;
        n_phase = P_WAITG;
        n_left = '0;
        if ((nx_kind == K_GATH) || (nx_kind == K_NOP)
            || (gather_clear && !(cur_active && cur_kind == K_GATH))) begin
          n_phase = nx_phase;
          n_left = nx_left;
        end
        if (nx_kind == K_GATH) begin
          n_cmd_pend = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_admitted <= 1'b0;
      cur_ix_admitted <= 1'b0;
      phase_q <= P_TAIL;
      owed_q <= 1'b0;
      cmd_pend_q <= 1'b0;
      count_q <= '0;
      src_left_q <= '0;
      to_last_q <= '0;
      first_q <= 1'b1;
      last_src_q <= 1'b0;
      at_last_q <= 1'b0;
      left_q <= '0;
      fold_q <= '0;
      fill_q <= '0;
      beat_q <= '0;
      rem_q <= '0;
      ph1_fold_q <= 1'b0;
    end else begin
      cur_active <= n_active;
      phase_q <= n_phase;
      count_q <= n_count;
      src_left_q <= nx_take ? nx_n : src_left_q - 6'(count_up);
      to_last_q <= nx_take ? {1'b0, nx_last} : to_last_q - 6'(count_up);
      first_q <= n_first;
      last_src_q <= n_last_src;
      at_last_q <= n_at_last;
      left_q <= n_left;
      fold_q <= n_fold;
      fill_q <= n_fill;
      beat_q <= n_beat;
      rem_q <= n_rem;
      ph1_fold_q <= n_ph1_fold;
      owed_q <= n_owed;
      cmd_pend_q <= n_cmd_pend;
      if (nx_take) begin
        cur_admitted <= nx_admitted | admit_nx;
        cur_ix_admitted <= nx_ix_admitted | admit_ix_nx;
      end else begin
        if (admit_cur) begin
          cur_admitted <= 1'b1;
        end
        if (admit_ix_cur) begin
          cur_ix_admitted <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_owed) begin
      owed_beat <= set_owed_beat;
      owed_split <= set_owed_split;
      owed_count <= set_owed_count;
      owed_use_mask <= set_owed_use_mask;
      owed_sew64 <= cur_sew64;
    end
    if (nx_take) begin
      cur_kind <= nx_kind;
      cur_sew64 <= nx_sew64;
      cur_lmul <= nx_lmul;
      cur_masked <= nx_masked;
      cur_group <= nx_group;
      cur_uns <= nx_uns;
      cur_red_op <= nx_red_op;
      cur_vl <= nx_vl;
      cur_last <= nx_last;
      cur_last_count <= nx_last_count;
      cur_r <= nx_r;
      cur_j0 <= nx_j0;
      cur_n <= nx_n;
      cur_nix <= nx_nix;
      cur_empty <= nx_empty;
      cur_owes <= nx_owes;
      cur_tail_flush <= nx_tail_flush;
      cur_drains <= nx_drains;
      cur_zeros <= nx_zeros;
      cur_phase <= nx_phase;
      cur_left <= nx_left;
      cur_rot <= nx_rot;
      cur_last_lanes <= nx_last_lanes;
    end
  end

  // ADMISSION OF OPERAND AND INDEX BEATS
  // Operand beats of a micro-op are accepted only once it can start within two slots, so that
  // no operand beat waits in the queue long enough to break the result latency bound. Index and
  // mask beats are accepted as soon as the micro-op is decoded, because the bound counts from
  // the later of the two beats and an early mask beat only waits in its queue.
  logic [6:0]  add_op;
  logic [6:0]  add_ix;

  // A micro-op that finishes already holds all its beats, so nx_take need not stop its
  // admission.
  assign admit_cur = cur_active & ~cur_admitted & (phase_q != P_WAITG)
                   & ((phase_q != P_DISC) | ((left_q + 6'(owed_q)) <= 6'd2)) & ~owed_mask_wait;
  assign add_op = (admit_cur ? {1'b0, cur_n} : 7'd0) + (admit_nx ? {1'b0, nx_n} : 7'd0);
  assign admit_ix_cur = cur_active & ~cur_ix_admitted;
  assign admit_ix_nx = nx_valid & ~nx_ix_admitted;
  assign add_ix = (admit_ix_cur ? {1'b0, cur_nix} : 7'd0) + (admit_ix_nx ? {1'b0, nx_nix} : 7'd0);

  // A ready stays up while credits remain after a transfer in this cycle, or when beats are
  // admitted in this cycle.
  logic       op_room;
  logic       ix_room;
  logic       op_left;
  logic       ix_left;
  logic       op_gain;
  logic       ix_gain;
  logic [7:0] op_after;
  logic [7:0] ix_after;

  logic       ready_hold;                    // owed write going alone ahead of a short compress
  logic       ready_held_q;

  assign op_room = (3'(opq_count) + 3'(op_ready) - 3'(op_pop)) <= 3'd2;
  assign ix_room = (3'(ixq_count) + 3'(ix_ready) - 3'(ix_pop)) <= 3'd2;
  assign op_after = op_credit_q + {1'b0, op_add_q} - 8'(op_take_q) - 8'(op_ready);
  assign ix_after = ix_credit_q + {1'b0, ix_add_q} - 8'(ix_take_q) - 8'(ix_ready);
  assign op_left = (op_after != 8'd0) & ~op_after[7];
  assign ix_left = (ix_after != 8'd0) & ~ix_after[7];
  assign op_gain = (admit_cur & (cur_n != 6'd0)) | (admit_nx & (nx_n != 6'd0));
  assign ix_gain = (admit_ix_cur & (cur_nix != 6'd0)) | (admit_ix_nx & (nx_nix != 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit_q <= '0;
      ix_credit_q <= '0;
      op_add_q <= '0;
      ix_add_q <= '0;
      op_take_q <= 1'b0;
      ix_take_q <= 1'b0;
      ready_held_q <= '0;
      op_ready <= 1'b0;
      ix_ready <= 1'b0;
    end else begin
      op_take_q <= op_take;
      ix_take_q <= ix_take;
      op_add_q <= add_op;
      ix_add_q <= add_ix;
      op_credit_q <= op_credit_q + {1'b0, op_add_q} - 8'(op_take_q);
      ix_credit_q <= ix_credit_q + {1'b0, ix_add_q} - 8'(ix_take_q);
      // An owed write or a drain slot in front of a compress drops op_ready for a cycle, because
      // the beats of a compress have no cycle to spare at its end. Ahead of a short compress
      // the drop comes a cycle earlier, decided at the last source slot of the compress that
      // owes the write, and the owed slot itself then drops nothing more.
      ready_held_q <= ready_hold;
      op_ready <= awake & ~ready_hold & ~((o_owed_alone | o_drain) & (cur_kind == K_COMP) & ~ready_held_q)
                & op_room & (op_left | op_gain);
      ix_ready <= awake & ix_room & (ix_left | ix_gain);
    end
  end

  // SLOT FIELDS FOR THE NEXT CYCLE
  // The fields are built twice, for the current micro-op going on and for the next one
  // starting, and nx_take picks one at the end.
  typedef struct packed {
    logic       valid;
    logic       pop_op;
    logic       pop_ix;
    logic       net;
    logic       fold;
    logic       compress;
    logic       first;
    logic [4:0] rot;
    logic [5:0] bound;
    logic       load;
    logic [6:0] row;
    logic       fwd;
    logic       writes;                      // the slot writes a result beat itself
    logic       opens;                       // first source slot, which can carry an owed write
    logic       lags;                        // slide source slot whose write may leave late
    logic       drains;                      // no late write may leave with this slot
  } slot_t;

  function automatic slot_t slot_fields(input logic active, input logic [3:0] phase,
                                        input logic [2:0] kind, input logic masked,
                                        input logic r_zero, input logic first,
                                        input logic last_src, input logic [4:0] count,
                                        input logic [1:0] group, input logic [4:0] rot,
                                        input logic [5:0] last_granules, input logic admitted,
                                        input logic ix_admitted, input logic left_some,
                                        input logic [2:0] fold, input logic full,
                                        input logic visible, input logic ixb_free,
                                        input logic drains, input logic young);
    slot_t f;
    f = '0;
    f.bound = 6'd32;
    f.writes = 1'b1;
    f.opens = first & ((phase == P_SRC) | (phase == P_IDENT));
    if (active) begin
      case (phase)
        P_DISC: begin
          f.valid = ix_admitted;
          f.pop_ix = 1'b1;
        end
        P_SRC: begin
          f.valid = admitted;
          f.pop_op = 1'b1;
          case (kind)
            K_LOAD: begin
              f.load = 1'b1;
              f.row = {group, count};
            end
            K_SUP: begin
              f.pop_ix = masked;
              f.net = 1'b1;
              f.rot = rot;
              f.lags = ~drains;
              f.drains = drains;
            end
            K_SDN: begin
              f.pop_ix = masked & (r_zero | ~first);
              f.net = 1'b1;
              f.rot = rot;
              f.writes = r_zero;
              f.lags = 1'b1;
            end
            K_COMP: begin
              f.pop_ix = 1'b1;
              f.net = 1'b1;
              f.compress = 1'b1;
              f.first = first;
              f.bound = last_src ? last_granules : 6'd32;
              f.valid = admitted & visible;
              f.writes = full | ~visible | last_src;
              f.lags = young;
              f.drains = f.writes & ~young;
            end
            K_RED: begin
              f.pop_ix = masked;
              f.net = 1'b1;
              f.drains = 1'b1;
            end
            default: begin
            end
          endcase
        end
        P_PH1, P_IDENT: begin
          f.valid = 1'b1;
          f.drains = 1'b1;
        end
        P_EMPTY: begin
          f.valid = 1'b1;
        end
        P_FOLD: begin
          f.valid = 1'b1;
          f.drains = 1'b1;
          f.net = 1'b1;
          f.fold = 1'b1;
          f.rot = 5'(6'd32 - (6'd16 >> fold));
        end
        P_FLUSH, P_ZERO: begin
          f.valid = 1'b1;
          f.pop_ix = masked;
        end
        P_GATH: begin
          f.pop_ix = 1'b1;
          f.fwd = 1'b1;
          f.valid = left_some & ixb_free & ix_admitted;
        end
        default: begin
        end
      endcase
    end
    return f;
  endfunction

  logic        s_valid;
  logic        s_pop_op;
  logic        s_pop_ix;
  logic        s_net;
  logic        s_fold;
  logic        s_compress;
  logic        s_first;
  logic [4:0]  s_rot;
  logic [5:0]  s_bound;
  logic        s_load;
  logic [6:0]  s_row;
  logic        s_fwd;
  logic        s_owed_alone;
  logic        s_fused;
  logic        s_late_fused;
  logic        s_drain;
  logic        n_sew64;
  logic        ixb_free;
  logic        start_ready;                  // the next micro-op needs no wait for a gather
  slot_t       slot_on;
  slot_t       slot_new;
  slot_t       slot;

  assign n_sew64 = nx_take ? nx_sew64 : cur_sew64;
  assign ixb_room = 6'(ixb_count) + 6'(ixb_fwd_d1) + 6'(go & sq_in_fwd) - 6'(ixb_pop);
  assign ixb_free = ixb_room <= 6'd2;
  assign start_ready = (nx_kind == K_GATH) | (nx_kind == K_NOP)
                     | (gather_clear & ~(cur_active & (cur_kind == K_GATH)));

  // Population count as a carry-save tree: full adders reduce the bit columns until two rows
  // are left, and one adder sums them. It is about a quarter faster than an adder tree.
  function automatic logic [5:0] count_ones_tree(input logic [31:0] bits);
    logic [31:0] column [6];
    int          height [6];
    logic [31:0] next_column [6];
    int          next_height [6];
    logic [5:0]  row_a;
    logic [5:0]  row_b;
    int          used;
    logic        x;
    logic        y;
    logic        z;

    for (int c = 0; c < 6; c++) begin
      column[c] = '0;
      height[c] = 0;
    end
    column[0] = bits;
    height[0] = 32;

    for (int level = 0; level < 8; level++) begin
      for (int c = 0; c < 6; c++) begin
        next_column[c] = '0;
        next_height[c] = 0;
      end
      for (int c = 0; c < 6; c++) begin
        used = 0;
        while (height[c] - used >= 3) begin
          x = column[c][used];
          y = column[c][used + 1];
          z = column[c][used + 2];
          next_column[c][next_height[c]] = x ^ y ^ z;
          next_height[c]++;
          if (c < 5) begin
            next_column[c + 1][next_height[c + 1]] = (x & y) | (x & z) | (y & z);
            next_height[c + 1]++;
          end
          used += 3;
        end
        while (used < height[c]) begin
          next_column[c][next_height[c]] = column[c][used];
          next_height[c]++;
          used++;
        end
      end
      for (int c = 0; c < 6; c++) begin
        column[c] = next_column[c];
        height[c] = next_height[c];
      end
    end

    row_a = '0;
    row_b = '0;
    for (int c = 0; c < 6; c++) begin
      if (height[c] > 0) begin
        row_a[c] = column[c][0];
      end
      if (height[c] > 1) begin
        row_b[c] = column[c][1];
      end
    end
    return row_a + row_b;
  endfunction

  // Compress beat of the next slot: its selected elements and whether it fills a beat by
  // itself. Every case is counted from registers before go and nx_take pick one: the head
  // mask stays or the one behind it moves up, and the slot continues the current compress or
  // starts the next micro-op.
  localparam logic [31:0] EVEN_LANES = 32'h5555_5555;
  logic [31:0] lanes_stay;                   // lanes below vl if the head mask stays
  logic [31:0] lanes_move;                   // if the mask behind it moves up
  logic [31:0] lanes_new;                    // for the next micro-op's first beat
  logic [31:0] lanes_full_cur;
  logic [31:0] lanes_full_new;
  logic [5:0]  sel_stay;
  logic [5:0]  sel_move;
  logic [5:0]  sel_new_stay;
  logic [5:0]  sel_new_move;
  logic        full_on;
  logic        full_new;
  logic [31:0] next_mask;

  assign lanes_full_cur = cur_sew64 ? EVEN_LANES : '1;
  assign lanes_full_new = nx_sew64 ? EVEN_LANES : '1;
  // The lane sets are registered a cycle ahead, for the micro-op that will own them. An owed
  // slot that takes a mask beat moves the head mask on but not the count.
  always_ff @(posedge clk) begin
    logic next_two;
    logic count_stays;
    next_two = count_up ? (src_left_q == 6'd3) : (src_left_q == 6'd2);
    count_stays = n_owed & n_owed_pops;
    if (nx_take) begin
      lanes_stay <= nx_one_src ? nx_last_lanes : lanes_full_new;
      lanes_move <= (count_stays ? nx_one_src : nx_two_src) ? nx_last_lanes : lanes_full_new;
    end else begin
      lanes_stay <= n_last_src ? cur_last_lanes : lanes_full_cur;
      lanes_move <= (count_stays ? n_last_src : next_two) ? cur_last_lanes : lanes_full_cur;
    end
    if (b_move) begin
      lanes_new <= (d_n == 6'd1) ? d_last_lanes : (b_sew64 ? EVEN_LANES : '1);
    end
  end
  assign sel_stay = count_ones_tree(ix_count_head & lanes_stay);
  assign sel_move = count_ones_tree(ix_behind_mask & lanes_move);
  assign sel_new_stay = count_ones_tree(ix_count_head & lanes_new);
  assign sel_new_move = count_ones_tree(ix_behind_mask & lanes_new);
  assign sel_q = sel_count_q[sel_pick_q];

  // A compress write can leave a cycle late only from a slot that goes at most two cycles after
  // its operand beat was taken, which is when the write still meets the bound. The operand beat
  // of the next slot is young when it is the last beat left in the queue and came in the cycle
  // before, or when it is not in the queue yet.
  logic       op_young;
  logic       op_head_next;                  // an operand beat heads the queue in the next cycle
  logic [1:0] op_stay;                       // beats left after this cycle's pop

  assign op_stay = opq_count - 2'(op_pop);
  assign op_young = (op_stay == 2'd0) | ((op_stay == 2'd1) & op_take_q);
  assign op_head_next = op_take | (opq_count >= 2'd2) | (opq_present & ~op_pop);
  assign n_owed_pops = set_owed ? set_owed_use_mask : owed_use_mask;

  // Owed write of a compress that must go alone, known at its last source slot: the slot owes a
  // write, and the next compress's first mask beat is not yet seen, or its first slot writes a
  // beat of its own while its operand beat already waits. A next compress of up to three beats
  // would otherwise have every beat taken before the drop that follows the owed write, and its
  // own owed write would leave a cycle late. Where that first slot writes nothing, or its write
  // can run late, the owed write leaves with it and op_ready stays up.
  logic nx_first_alone;

  assign nx_first_alone = ~ix_next_seen | ((full_new | nx_one_src) & ~op_young);
  assign ready_hold = go & (cur_kind == K_COMP) & (phase_q == P_SRC) & last_src_q
                    & sel_over[sel_pick_q] & nx_first_alone
                    & nx_valid & (nx_kind == K_COMP) & (nx_n <= 6'd3);

  // A last compress beat that completes one result beat and starts another, for each candidate
  // count, so that the owed write does not wait for the count's selection.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sel_over[k] = ({1'b0, fill_q} + sel_count_q[k]) > epb;
    end
  end
  assign next_mask = ixq_mask[ixq_next];
  assign full_on = &(next_mask | ~lanes_full_cur);
  assign full_new = &(next_mask | ~lanes_full_new);

  assign slot_on = slot_fields(c_active, c_phase, cur_kind, cur_masked, cur_r == 5'd0, c_first,
                               c_last_src, c_count, cur_group, cur_rot,
                               cur_last_count << cur_sew64, cur_admitted | admit_cur,
                               cur_ix_admitted | admit_ix_cur, c_left != 6'd0, c_fold, full_on,
                               ix_next_seen, ixb_free, cur_drains, op_young);
  assign slot_new = slot_fields(1'b1, start_ready ? nx_phase : P_WAITG, nx_kind, nx_masked,
                                nx_r == 5'd0, 1'b1, nx_one_src, 5'd0, nx_group, nx_rot,
                                nx_last_count << nx_sew64, nx_admitted | admit_nx,
                                nx_ix_admitted | admit_ix_nx, nx_left != 6'd0, 3'd0, full_new,
                                ix_next_seen, ixb_free, nx_drains, op_young);
  assign slot = nx_take ? slot_new : slot_on;

  // Owed write: with the first slot when that slot writes nothing, or with the first slot of a
  // slide or compress that may run late, whose own write then leaves a cycle later. Otherwise it
  // goes alone. The owed write of a masked slide-down takes its mask beat, so it joins only a
  // first slot that takes none and whose operand beat is there, and never runs a write late.
  // A late write never leaves with a reduction slot, which uses the write enables as lane
  // enables, nor with the first write of a slide-up that writes after its last source beat, nor
  // with a compress write whose operand beat waited, which have no cycle of latency to spare. A
  // drain slot goes first instead.
  always_comb begin
    s_valid = slot.valid;
    s_pop_op = slot.pop_op;
    s_pop_ix = slot.pop_ix;
    s_net = slot.net;
    s_fold = slot.fold;
    s_compress = slot.compress;
    s_first = slot.first;
    s_rot = slot.rot;
    s_bound = slot.bound;
    s_load = slot.load;
    s_row = slot.row;
    s_fwd = slot.fwd;
    s_owed_alone = 1'b0;
    s_fused = 1'b0;
    s_late_fused = 1'b0;
    s_drain = 1'b0;
    if (n_owed && !n_owed_pops) begin
      if (!slot.writes && slot.opens && slot.valid) begin
        s_fused = 1'b1;
      end else if (slot.lags && slot.opens && slot.valid) begin
        s_late_fused = 1'b1;
      end else begin
        s_owed_alone = 1'b1;
      end
    end else if (n_owed) begin
      if (!slot.writes && slot.opens && slot.valid && !slot.pop_ix && op_head_next) begin
        s_fused = 1'b1;
      end else begin
        s_owed_alone = 1'b1;
      end
      s_pop_ix = 1'b1;
    end else if (n_late && slot.drains && slot.valid) begin
      s_drain = 1'b1;
    end
    if (s_owed_alone || s_drain) begin
      s_valid = 1'b1;
      s_pop_op = 1'b0;
      s_pop_ix = s_owed_alone & n_owed_pops;
      s_net = 1'b0;
      s_fold = 1'b0;
      s_compress = 1'b0;
      s_load = 1'b0;
      s_fwd = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_in_valid <= 1'b0;
      o_owed_alone <= 1'b0;
      o_fused <= 1'b0;
      o_late_fused <= 1'b0;
      o_drain <= 1'b0;
    end else begin
      sq_in_valid <= s_valid;
      o_owed_alone <= s_owed_alone;
      o_fused <= s_fused;
      o_late_fused <= s_late_fused;
      o_drain <= s_drain;
    end
    sq_in_pop_op <= s_pop_op;
    sq_in_pop_ix <= s_pop_ix;
    sq_in_net <= s_net;
    sq_in_fold <= s_fold;
    sq_in_compress <= s_compress;
    sq_in_first <= s_first;
    sq_in_sew64 <= n_sew64;
    sq_in_rot <= s_rot;
    sq_in_bound <= s_bound;
    sq_in_load <= s_load;
    sq_in_row <= s_row;
    sq_in_fwd <= s_fwd;
    sel_count_q[0] <= sel_stay;
    sel_count_q[1] <= sel_move;
    sel_count_q[2] <= sel_new_stay;
    sel_count_q[3] <= sel_new_move;
    sel_pick_q <= {nx_take, ix_pop};
  end

  // EAST RECORD OF A PERFORMED SLOT
  logic        slot_go;                      // the slot does its own work
  logic        e_write;
  logic [4:0]  e_beat;
  logic [5:0]  e_split;
  logic        e_hi_cur;
  logic [1:0]  e_store;
  logic [5:0]  e_low;                        // first element written
  logic [5:0]  e_high;                       // end of the elements written
  logic        e_use_mask;
  logic [31:0] e_mask;
  logic        e_last;
  logic        e_red;
  logic        e_red_first;
  logic        e_red_phase;
  logic        e_red_done;
  logic        e_sew64;
  logic        e_we_sew64;                   // element width of the write

  assign slot_go = go & ~o_owed_alone & ~o_drain;

  always_comb begin
    logic [5:0] total;
    logic [5:0] beat_count;
    logic       last_comp;

    total = {1'b0, fill_q} + sel_q;
    last_comp = last_src_q;
    beat_count = at_last_q ? cur_last_count : epb;

    e_write = 1'b0;
    e_beat = '0;
    e_split = '0;
    e_hi_cur = 1'b0;
    e_store = STORE_KEEP;
    e_low = '0;
    e_high = epb;
    e_use_mask = 1'b0;
    e_mask = ix_head_mask;
    e_last = 1'b0;
    e_red = 1'b0;
    e_red_first = 1'b0;
    e_red_phase = 1'b0;
    e_red_done = 1'b0;
    e_sew64 = cur_sew64;
    e_we_sew64 = cur_sew64;

    if (slot_go) begin
      case (phase_q)
        P_SRC: begin
          case (cur_kind)
            K_SUP: begin
              e_write = 1'b1;
              e_beat = cur_j0 + count_q[4:0];
              e_split = {1'b0, cur_r} << cur_sew64;
              e_hi_cur = 1'b1;
              e_store = STORE_ALL;
              e_low = first_q ? {1'b0, cur_r} : 6'd0;
              e_high = (e_beat == cur_last) ? cur_last_count : epb;
              e_use_mask = cur_masked;
              e_last = e_beat == cur_last;
            end
            K_SDN: begin
              e_hi_cur = 1'b1;
              e_use_mask = cur_masked;
              // A slide by whole beats stores its beat as well, so that its write can leave late.
              e_store = STORE_ALL;
              if (cur_r == 5'd0) begin
                e_write = 1'b1;
                e_beat = count_q[4:0];
                e_high = beat_count;
                e_last = at_last_q;
              end else begin
                e_write = ~first_q;
                e_beat = count_q[4:0] - 5'd1;
                e_split = 6'd32 - ({1'b0, cur_r} << cur_sew64);
                e_high = (e_beat == cur_last) ? cur_last_count : epb;
                e_last = e_beat == cur_last;
              end
            end
            K_COMP: begin
              e_write = (total >= epb) | last_comp;
              e_beat = (total == 6'd0) ? 5'd0 : beat_q;
              e_split = {1'b0, fill_q} << cur_sew64;
              e_hi_cur = 1'b1;
              // A late write reads its held elements from the older beat, so its slot stores
              // every granule and moves the previous beat on.
              e_store = ((late_q | o_late_fused) & e_write) ? STORE_ALL : STORE_VALID;
              e_high = (total >= epb) ? epb : total;
              e_last = last_comp & (total <= epb);
            end
            K_RED: begin
              e_red = 1'b1;
              e_red_first = first_q;
              e_high = beat_count;
              e_use_mask = cur_masked;
            end
            default: begin
            end
          endcase
        end
        P_PH1: begin
          e_red = 1'b1;
          e_red_phase = 1'b1;
          e_red_first = ph1_first;
          e_high = ph1_count;
          e_use_mask = ph1_use_mask;
          e_mask = ph1_mask;
          e_red_done = ph1_done;
        end
        P_IDENT: begin
          e_red = 1'b1;
          e_red_first = 1'b1;
          e_high = '0;
          e_red_done = ~two_pass;
        end
        P_FOLD: begin
          e_red = 1'b1;
          e_red_done = last_fold & ~two_pass;
        end
        P_FLUSH: begin
          e_write = 1'b1;
          if (cur_kind == K_SUP) begin
            e_beat = cur_j0 + 5'(cur_n);
            e_split = {1'b0, cur_r} << cur_sew64;
            e_high = cur_last_count;
            e_use_mask = cur_masked;
            e_last = 1'b1;
          end else begin
            e_beat = 5'(cur_n - 6'd1);
            e_split = 6'd32 - ({1'b0, cur_r} << cur_sew64);
            e_high = (e_beat == cur_last) ? cur_last_count : epb;
            e_use_mask = cur_masked;
            e_last = e_beat == cur_last;
          end
        end
        P_EMPTY: begin
          e_write = 1'b1;
          e_high = '0;
          e_last = 1'b1;
        end
        P_ZERO: begin
          e_write = 1'b1;
          e_beat = count_q[4:0];
          e_high = beat_count;
          e_use_mask = cur_masked;
          e_last = at_last_q;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot_go && (phase_q == P_SRC || phase_q == P_IDENT || phase_q == P_FOLD)) begin
      ph1_first <= e_red_first;
      ph1_count <= e_high;
      ph1_use_mask <= e_use_mask;
      ph1_mask <= e_mask;
      ph1_done <= (phase_q == P_IDENT) | ((phase_q == P_FOLD) & last_fold);
    end
  end

  // LATE WRITE
  // When an owed write leaves with the first slot of a slide, that slot's write waits a cycle,
  // and every later write leaves one cycle after its slot until a cycle brings none. Only slides
  // that write nothing after their last source beat run late, so a late write never meets an
  // owed write. A slot that stored its beat has moved its sources on by then, into the older
  // and the previous-beat register, so its late write carries the split plus 32. A write of a
  // slot without a beat reads the same registers a cycle later.
  logic        slot_write;
  logic [4:0]  late_beat;
  logic [5:0]  late_split;
  logic        late_hi_cur;
  logic [5:0]  late_low;
  logic [5:0]  late_high;
  logic        late_use_mask;
  logic [31:0] late_mask;
  logic        late_last;
  logic        late_we_sew64;
  logic        w_write;
  logic [4:0]  w_beat;
  logic [5:0]  w_split;
  logic        w_hi_cur;
  logic [5:0]  w_low;
  logic [5:0]  w_high;
  logic        w_use_mask;
  logic [31:0] w_mask;
  logic        w_last;
  logic        w_we_sew64;

  assign slot_write = slot_go & e_write;
  assign n_late = (late_q | o_late_fused) & slot_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_q <= 1'b0;
    end else begin
      late_q <= n_late;
    end
  end

  always_ff @(posedge clk) begin
    if (n_late) begin
      late_beat <= e_beat;
      late_split <= (e_store == STORE_ALL) ? {1'b1, e_split[4:0]} : e_split;
      late_hi_cur <= e_hi_cur;
      late_low <= e_low;
      late_high <= e_high;
      late_use_mask <= e_use_mask;
      late_mask <= e_mask;
      late_last <= e_last;
      late_we_sew64 <= e_we_sew64;
    end
  end

  // write that leaves in this cycle
  always_comb begin
    w_write = slot_write;
    w_beat = e_beat;
    w_split = e_split;
    w_hi_cur = e_hi_cur;
    w_low = e_low;
    w_high = e_high;
    w_use_mask = e_use_mask;
    w_mask = e_mask;
    w_last = e_last;
    w_we_sew64 = e_we_sew64;
    if (late_q) begin
      w_write = 1'b1;
      w_beat = late_beat;
      w_split = late_split;
      w_hi_cur = late_hi_cur;
      w_low = late_low;
      w_high = late_high;
      w_use_mask = late_use_mask;
      w_mask = late_mask;
      w_last = late_last;
      w_we_sew64 = late_we_sew64;
    end else if (owed_goes) begin
      w_write = 1'b1;
      w_beat = owed_beat;
      w_split = owed_split;
      w_hi_cur = 1'b0;
      w_low = '0;
      w_high = owed_count;
      w_use_mask = owed_use_mask;
      w_mask = ix_head_mask;
      w_last = 1'b1;
      w_we_sew64 = owed_sew64;
    end
  end

  // EAST PIPELINE: PERFORMED SLOT, THEN WRITE ENABLES
  logic        p0_valid;
  logic        p0_write;
  logic [4:0]  p0_beat;
  logic [5:0]  p0_split;
  logic        p0_hi_cur;
  logic [1:0]  p0_store;
  logic [5:0]  p0_low;
  logic [5:0]  p0_high;
  logic        p0_use_mask;
  logic [31:0] p0_mask;
  logic        p0_last;
  logic        p0_red;
  logic        p0_red_first;
  logic        p0_red_phase;
  logic        p0_red_done;
  logic        p0_sew64;
  logic        p0_we_sew64;
  logic        p0_red_unsigned;
  logic [2:0]  p0_red_op;
  logic        p1_valid;
  logic        p1_write;
  logic [4:0]  p1_beat;
  logic [5:0]  p1_split;
  logic        p1_hi_cur;
  logic [1:0]  p1_store;
  logic [5:0]  p1_low;
  logic [5:0]  p1_high;
  logic        p1_use_mask;
  logic [31:0] p1_mask;
  logic        p1_last;
  logic        p1_red;
  logic        p1_red_first;
  logic        p1_red_phase;
  logic        p1_red_done;
  logic        p1_sew64;
  logic        p1_we_sew64;
  logic        p1_red_unsigned;
  logic [2:0]  p1_red_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      net_compress <= 1'b0;
    end else begin
      p0_valid <= go | owed_goes | late_q;
      p1_valid <= p0_valid;
      net_compress <= go & sq_in_net & sq_in_compress;
    end
    p0_write <= w_write;
    p0_beat <= w_beat;
    p0_split <= w_split;
    p0_hi_cur <= w_hi_cur;
    p0_store <= e_store;
    p0_low <= w_low;
    p0_high <= w_high;
    p0_use_mask <= w_use_mask;
    p0_mask <= w_mask;
    p0_last <= w_last;
    p0_red <= e_red;
    p0_red_first <= e_red_first;
    p0_red_phase <= e_red_phase;
    p0_red_done <= e_red_done;
    p0_sew64 <= e_sew64;
    p0_we_sew64 <= w_we_sew64;
    p0_red_unsigned <= cur_uns;
    p0_red_op <= cur_red_op;
    p1_write <= p0_write;
    p1_beat <= p0_beat;
    p1_split <= p0_split;
    p1_hi_cur <= p0_hi_cur;
    p1_store <= p0_store;
    p1_low <= p0_low;
    p1_high <= p0_high;
    p1_use_mask <= p0_use_mask;
    p1_mask <= p0_mask;
    p1_last <= p0_last;
    p1_red <= p0_red;
    p1_red_first <= p0_red_first;
    p1_red_phase <= p0_red_phase;
    p1_red_done <= p0_red_done;
    p1_sew64 <= p0_sew64;
    p1_we_sew64 <= p0_we_sew64;
    p1_red_unsigned <= p0_red_unsigned;
    p1_red_op <= p0_red_op;
  end

  // GATHER DELIVERY TIMING
  // Bank words reach the stage-8 registers four cycles after their grant; the delivered
  // lanes are registered here once more before they reach the arbiter.
  logic [4:0] grant_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= '0;
      dlv_lane <= '0;
    end else begin
      grant_delay <= {grant_delay[3:0], |gnt_valid};
      dlv_lane <= grant_delay[4] ? st_dlv : 32'd0;
    end
  end

  // EAST SLOT REGISTERS
  logic [31:0] p1_we;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic [4:0] element;
      logic       lead;
      element = p1_we_sew64 ? 5'(lane / 2) : 5'(lane);
      lead = p1_mask[p1_we_sew64 ? (lane & ~1) : lane];
      p1_we[lane] = ({1'b0, element} >= p1_low) & ({1'b0, element} < p1_high)
                  & (~p1_use_mask | lead);
    end
  end

  logic       x_write;
  logic [4:0] x_beat;
  logic       x_last;
  logic       x_red_done;
  logic       x_sew64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_out_write <= 1'b0;
      sq_out_store <= STORE_KEEP;
      sq_out_ret <= 1'b0;
      sq_out_stage <= 1'b0;
      sq_out_red <= 1'b0;
      x_write <= 1'b0;
      x_red_done <= 1'b0;
    end else begin
      sq_out_write <= p1_valid & p1_write;
      sq_out_store <= p1_valid ? p1_store : STORE_KEEP;
      sq_out_ret <= ret_valid;
      sq_out_stage <= grant_delay[2];
      sq_out_red <= p1_valid & p1_red;
      x_write <= (p1_valid & p1_write) | ret_valid;
      x_red_done <= p1_valid & p1_red & p1_red_done;
    end
    sq_out_split <= p1_split;
    sq_out_hi_cur <= p1_hi_cur;
    sq_out_we <= ret_valid ? ret_we : p1_we;
    sq_out_entry <= ret_tag;
    sq_out_red_op <= p1_red_op;
    sq_out_red_first <= p1_red_first;
    sq_out_red_phase <= p1_red_phase;
    sq_out_red_unsigned <= p1_red_unsigned;
    sq_out_sew64 <= p1_sew64;
    x_beat <= ret_valid ? ret_beat : p1_beat;
    x_last <= ret_valid ? ret_last : p1_last;
    x_sew64 <= p1_sew64;
  end

  // RESULT CONTROL REGISTERS
  logic       y_write;
  logic [4:0] y_beat;
  logic       y_last;
  logic       y_red_done;
  logic       y_sew64;
  logic       z_red_done;
  logic       z_sew64;
  logic       w_red_done;
  logic       w_sew64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_write <= 1'b0;
      y_red_done <= 1'b0;
      z_red_done <= 1'b0;
      w_red_done <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      red_valid <= 1'b0;
    end else begin
      y_write <= x_write;
      y_red_done <= x_red_done;
      z_red_done <= y_red_done;
      w_red_done <= z_red_done;
      res_valid <= y_write;
      res_last <= y_write & y_last;
      red_valid <= w_red_done;
    end
    y_beat <= x_beat;
    y_last <= x_last;
    y_sew64 <= x_sew64;
    z_sew64 <= y_sew64;
    w_sew64 <= z_sew64;
    res_beat <= y_write ? y_beat : 5'd0;
  end

  // Cleared at reset so the scalar result is never unknown at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red_data <= '0;
    end else if (w_red_done) begin
      red_data <= w_sew64 ? st_red : {32'd0, st_red[31:0]};
    end
  end

  // GATHER COMMAND
  // A gather's command waits while a masked slide-down's owed write is still to go, since a
  // gather writes through the arbiter, past the slots.
  assign cmd_valid = cmd_pend_q & ~(owed_q & owed_use_mask);
  assign cmd_sew64 = cur_sew64;
  assign cmd_group = cur_group;
  assign cmd_lmul_log2 = cur_lmul;
  assign cmd_vl = cur_vl;
  assign cmd_masked = cur_masked;

  // INDEX BEATS FOR THE ARBITER
  logic [31:0]  ixb_fwd_mask;
  logic [1:0]   ixb_wr;
  logic [1:0]   ixb_rd;
  logic [1:0]   ixb_next;
  logic         ixb_present;
  logic         ixb_aged;
  logic         ixb_second;
  logic [383:0] ixb_index_q [3];
  logic [31:0]  ixb_mask_q [3];

  assign ixb_take = ixb_fwd_d1;
  assign ixb_pop = ixb_valid & ixb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ixb_fwd_d1 <= 1'b0;
    end else begin
      ixb_fwd_d1 <= go & sq_in_fwd;
    end
    if (go && sq_in_fwd) begin
      ixb_fwd_mask <= ix_head_mask;
    end
  end

  vperm_queue_ctl u_ixb (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (ixb_take),
    .pop     (ixb_pop),
    .wr      (ixb_wr),
    .rd      (ixb_rd),
    .rd_next (ixb_next),
    .present (ixb_present),
    .aged    (ixb_aged),
    .second  (ixb_second),
    .count   (ixb_count)
  );

  // The buffer's beats shift toward entry 0 on a pop, so the arbiter's index inputs come
  // straight from flops.
  logic [1:0] ixb_fill;   // beats that stay after this cycle's pop

  assign ixb_fill = ixb_count - 2'(ixb_pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (ixb_take && ixb_fill == 2'(e)) begin
        ixb_index_q[e] <= xo_index;
        ixb_mask_q[e] <= ixb_fwd_mask;
      end else if (ixb_pop && e < 2) begin
        ixb_index_q[e] <= ixb_index_q[(e + 1) % 3];
        ixb_mask_q[e] <= ixb_mask_q[(e + 1) % 3];
      end
    end
  end

  assign ixb_valid = ixb_present;
  assign ixb_index = ixb_index_q[0];
  assign ixb_mask = ixb_mask_q[0];

  // REGISTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_done <= 1'b0;
    end else begin
      uop_done <= op_finish & cur_active;
    end
  end

  assign busy = (uq_count != 2'd0) | a_valid | b_valid | nx_valid | cur_active | owed_q | p0_valid | p1_valid
              | uop_done | late_q
              | x_write | y_write | x_red_done | y_red_done | z_red_done | w_red_done | arb_busy
              | cmd_pend_q | ixb_present | ixb_fwd_d1;

endmodule
