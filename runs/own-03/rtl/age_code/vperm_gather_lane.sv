// Index store column, pending slot and delivery delay line of one gather lane.
module vperm_gather_lane #(
  parameter int WINDOW = 12,
  parameter int DLV_LAT = 7,
  parameter int TW = 4,
  parameter int OW = 4    // slot age width, with room for the empty code WINDOW
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [WINDOW-1:0]    head_onehot,
  input  logic [WINDOW-1:0]    from_head,     // entries at or above the head index
  input  logic [WINDOW*TW-1:0] entry_age,     // ages after this cycle's retire
  input  logic [WINDOW*2-1:0]  entry_group,
  input  logic                 retire,

  input  logic                 store_write,   // the tail entry is free and takes the beat's fields
  input  logic                 alloc,
  input  logic [WINDOW-1:0]    tail_onehot,
  input  logic [TW-1:0]        tail_age,      // age after this cycle's retire
  input  logic                 new_active,
  input  logic [3:0]           new_bank,
  input  logic                 new_half,
  input  logic [4:0]           new_row,

  input  logic                 win,
  input  logic                 won,           // the lane won the previous cycle's pick
  input  logic [TW-1:0]        won_tag,
  output logic                 slot_valid,
  output logic [OW-1:0]        slot_age,     // WINDOW when the slot is empty
  output logic [3:0]           slot_bank,
  output logic [TW-1:0]        slot_tag,
  output logic                 slot_half,
  output logic [6:0]           slot_row,
  output logic [WINDOW-1:0]    slot_above,   // bit k: the slot age is above k, all ones when empty
  output logic [WINDOW-1:0]    slot_at,      // bit k: the slot age is k, zero when empty

  input  logic                 delivered,
  output logic                 lost,
  output logic                 head_done_next   // the lane's element of the next head beat is done
);

  localparam int DW = $clog2(WINDOW + 1);
  localparam logic [DW-1:0] NONE = DW'(WINDOW);   // delay line code for "no grant"

  // INDEX STORE
  // The tail entry is written whenever it is free. Nothing reads it before its beat is taken.
  logic [5:0] store_row  [WINDOW];   // half and row offset
  logic [3:0] store_bank [WINDOW];

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      if (store_write && tail_onehot[e]) begin
        store_row[e] <= {new_half, new_row};
        store_bank[e] <= new_bank;
      end
    end
  end

  // DELIVERY DELAY LINE
  // Stage j holds the entry of the element whose grant was on the arbiter's outputs j cycles
  // ago, or NONE. The last stage meets its report on dlv_lane. The line starts from the pick
  // registers, because a grant reaches the outputs two cycles after its pick.
  logic [DW-1:0]     stage [DLV_LAT+1];
  logic              report;
  logic [WINDOW-1:0] report_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j <= DLV_LAT; j++) begin
        stage[j] <= NONE;
      end
    end else begin
      stage[0] <= won ? DW'(won_tag) : NONE;
      for (int j = 1; j <= DLV_LAT; j++) begin
        stage[j] <= stage[j-1];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      report_onehot[e] = stage[DLV_LAT] == DW'(e);
    end
  end

  assign report = stage[DLV_LAT] != NONE;
  assign lost = report & ~delivered;

  // ELEMENT STATE
  // An element is open from its beat's arrival to its delivery, and waiting while it is open
  // and not in flight.
  logic [WINDOW-1:0] slot_onehot;   // the slot's entry
  logic [WINDOW-1:0] waiting;
  logic [WINDOW-1:0] open;
  logic [WINDOW-1:0] arrive;
  logic [WINDOW-1:0] kept;
  logic [WINDOW-1:0] open_next;
  logic [WINDOW-1:0] head_next;
  logic [WINDOW-1:0] unfinished;

  assign arrive = {WINDOW{alloc & new_active}} & tail_onehot;
  assign kept = open & ~({WINDOW{report & delivered}} & report_onehot);
  assign open_next = arrive | kept;
  assign head_next = {head_onehot[WINDOW-2:0], head_onehot[WINDOW-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      open <= '0;
    end else begin
      waiting <= arrive
               | waiting & ~({WINDOW{win}} & slot_onehot)
               | {WINDOW{lost}} & report_onehot;
      open <= open_next;
    end
  end

  // An entry taken in this cycle counts as unfinished for one cycle whatever its elements, so
  // the index decode stays out of the retire decision. A beat without active elements that
  // enters an empty window therefore retires a cycle later.
  assign unfinished = kept | {WINDOW{alloc}} & tail_onehot;
  assign head_done_next = retire ? ~|(unfinished & head_next) : ~|(unfinished & head_onehot);

  // CANDIDATE
  // Oldest waiting element other than the slot's own, in age order from the head. The first
  // waiting entry at or above the head index and the first one overall are found side by side.
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] upper;
  logic [WINDOW-1:0] first_upper;
  logic [WINDOW-1:0] first_any;
  logic [WINDOW-1:0] pick;
  logic              pick_valid;
  logic [TW-1:0]     pick_age;
  logic [3:0]        pick_bank;

  assign eligible = waiting & ~slot_onehot;
  assign upper = eligible & from_head;
  assign pick_valid = |eligible;

  always_comb begin
    logic seen_upper;
    logic seen_any;

    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int e = 0; e < WINDOW; e++) begin
      first_upper[e] = upper[e] & ~seen_upper;
      first_any[e] = eligible[e] & ~seen_any;
      seen_upper = seen_upper | upper[e];
      seen_any = seen_any | eligible[e];
    end
  end

  assign pick = (|upper) ? first_upper : first_any;

  always_comb begin
    pick_age = '0;
    pick_bank = '0;
    for (int e = 0; e < WINDOW; e++) begin
      pick_age = pick_age | ({TW{pick[e]}} & entry_age[TW*e +: TW]);
      pick_bank = pick_bank | ({4{pick[e]}} & store_bank[e]);
    end
  end

  // DISPLACEMENT
  // An eligible element older than the occupant exists when one lies between the head and the
  // slot's entry. That test needs no age, so it runs beside the candidate search.
  logic [WINDOW-1:0] below_slot;     // entries below the slot's index
  logic [WINDOW-1:0] before_slot;    // entries older than the slot's element
  logic              slot_upper;
  logic              displace;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int e = WINDOW - 1; e >= 0; e--) begin
      below_slot[e] = seen;
      seen = seen | slot_onehot[e];
    end
  end

  assign slot_upper = |(slot_onehot & from_head);
  assign before_slot = slot_upper ? from_head & below_slot : from_head | below_slot;
  assign displace = |(eligible & before_slot);

  // SLOT
  // A granted or empty slot, or one with an older candidate, takes the candidate, or else the
  // element of the beat taken now. A displaced occupant stays waiting. Every source is ready
  // before the grant is known, so the grant only steers the final select.
  logic              refill_valid;
  logic [WINDOW-1:0] refill_onehot;
  logic [OW-1:0]     refill_age;
  logic [3:0]        refill_bank;
  logic              hold_refill;
  logic              hold_valid;
  logic [WINDOW-1:0] hold_onehot;
  logic [OW-1:0]     hold_age;
  logic [3:0]        hold_bank;

  always_comb begin
    if (pick_valid) begin
      refill_valid = 1'b1;
      refill_onehot = pick;
      refill_age = OW'(pick_age);
      refill_bank = pick_bank;
    end else begin
      refill_valid = alloc & new_active;
      refill_onehot = {WINDOW{alloc & new_active}} & tail_onehot;
      refill_age = alloc & new_active ? OW'(tail_age) : OW'(WINDOW);
      refill_bank = new_bank;
    end
  end

  assign hold_refill = ~slot_valid | displace;
  assign hold_valid = hold_refill ? refill_valid : slot_valid;
  assign hold_onehot = hold_refill ? refill_onehot : slot_onehot;
  assign hold_bank = hold_refill ? refill_bank : slot_bank;

  always_comb begin
    if (hold_refill) begin
      hold_age = refill_age;
    end else if (retire) begin
      hold_age = slot_age - 1'b1;
    end else begin
      hold_age = slot_age;
    end
  end

  // An empty slot holds the age WINDOW, above every real age, so the pick needs no valid bit
  // of the other slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_onehot <= '0;
      slot_age <= OW'(WINDOW);
    end else begin
      slot_valid <= win ? refill_valid : hold_valid;
      slot_onehot <= win ? refill_onehot : hold_onehot;
      slot_age <= win ? refill_age : hold_age;
    end
  end

  always_ff @(posedge clk) begin
    slot_bank <= win ? refill_bank : hold_bank;
  end

  // AGE CODES
  // The codes load with slot_age, so the pick compares ages with one AND-OR and no carry chain.
  logic [WINDOW-1:0] refill_above;
  logic [WINDOW-1:0] refill_at;
  logic [WINDOW-1:0] hold_above;
  logic [WINDOW-1:0] hold_at;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      refill_above[k] = refill_age > OW'(k);
      refill_at[k] = refill_age == OW'(k);
      hold_above[k] = hold_age > OW'(k);
      hold_at[k] = hold_age == OW'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_above <= '1;
      slot_at <= '0;
    end else begin
      slot_above <= win ? refill_above : hold_above;
      slot_at <= win ? refill_at : hold_at;
    end
  end

  always_comb begin
    slot_tag = '0;
    for (int e = 0; e < WINDOW; e++) begin
      slot_tag = slot_tag | ({TW{slot_onehot[e]}} & TW'(e));
    end
  end

  // SLOT FIELDS FOR THE GRANT
  always_comb begin
    logic [7:0] fields;

    fields = '0;
    for (int e = 0; e < WINDOW; e++) begin
      fields = fields | ({8{slot_onehot[e]}} & {entry_group[2*e +: 2], store_row[e]});
    end
    {slot_row[6:5], slot_half, slot_row[4:0]} = fields;
  end

endmodule
