// Index store column, pending slot and delivery delay line of one gather lane.
module vperm_gather_lane #(
  parameter int WINDOW = 10,
  parameter int REPORT_LAT = 7,   // grant register to the registered delivery report
  parameter int TW = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [WINDOW-1:0]    head_onehot,
  input  logic [WINDOW-1:0]    from_head,     // entries at or above the head index
  input  logic [TW-1:0]        head,
  input  logic [WINDOW*TW-1:0] entry_age,
  input  logic                 retire,

  input  logic                 alloc,
  input  logic [WINDOW-1:0]    tail_onehot,
  input  logic [TW-1:0]        tail,
  input  logic [TW-1:0]        tail_age,
  input  logic                 bypass,
  input  logic                 new_active,
  input  logic [3:0]           new_bank,
  input  logic                 new_half,
  input  logic [4:0]           new_row,

  input  logic                 win,
  output logic                 slot_valid,
  output logic [3:0]           slot_bank,
  output logic [TW-1:0]        slot_age,
  output logic [TW-1:0]        slot_tag,
  output logic                 slot_half,
  output logic [4:0]           slot_row,

  input  logic                 delivered,
  output logic                 lost,
  output logic                 head_done
);

  localparam int DW = $clog2(WINDOW + 1);
  localparam logic [DW-1:0] NONE = DW'(WINDOW);   // delay line code for "no grant"

  // INDEX STORE
  logic [5:0]        store_row   [WINDOW];   // half and row offset
  logic [3:0]        store_bank  [WINDOW];
  logic [WINDOW-1:0] waiting;

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      if (alloc && tail_onehot[e]) begin
        store_row[e] <= {new_half, new_row};
        store_bank[e] <= new_bank;
      end
    end
  end

  // DELIVERY DELAY LINE
  // Each stage holds the entry of the element granted to this lane, or NONE.
  logic [DW-1:0] stage [REPORT_LAT+1];
  logic          report;
  logic [TW-1:0] report_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j <= REPORT_LAT; j++) begin
        stage[j] <= NONE;
      end
    end else begin
      stage[0] <= win ? DW'(slot_tag) : NONE;
      for (int j = 1; j <= REPORT_LAT; j++) begin
        stage[j] <= stage[j-1];
      end
    end
  end

  assign report = stage[REPORT_LAT] != NONE;
  assign report_tag = TW'(stage[REPORT_LAT]);
  assign lost = report & ~delivered;

  // ELEMENT STATE
  // An element is waiting, in flight (its entry is in the delay line) or done.
  logic [WINDOW-1:0] slot_onehot;
  logic [WINDOW-1:0] lost_onehot;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      slot_onehot[e] = slot_valid & (slot_tag == TW'(e));
      lost_onehot[e] = lost & (report_tag == TW'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (alloc ? tail_onehot : '0) & {WINDOW{new_active}}
               | waiting & ~(alloc ? tail_onehot : '0) & ~({WINDOW{win}} & slot_onehot)
               | lost_onehot;
    end
  end

  // The head's element is done once it is not waiting and no stage carries it, counting a
  // delivering report of this cycle. Retiring on that report saves a cycle of the window loop.
  logic head_flight;

  always_comb begin
    head_flight = stage[REPORT_LAT] == DW'(head) && !delivered;
    for (int j = 0; j < REPORT_LAT; j++) begin
      head_flight = head_flight | (stage[j] == DW'(head));
    end
  end

  assign head_done = ~|(waiting & head_onehot) & ~head_flight;

  // CANDIDATE
  // Oldest waiting element other than the slot's own, in age order from the head.
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] upper;
  logic [WINDOW-1:0] pick;
  logic              pick_valid;
  logic [TW-1:0]     pick_tag;
  logic [TW-1:0]     pick_age;
  logic [3:0]        pick_bank;

  assign eligible = waiting & ~slot_onehot;
  assign upper = eligible & from_head;
  assign pick_valid = |eligible;

  always_comb begin
    logic [WINDOW-1:0] source;
    logic              seen;

    source = (|upper) ? upper : eligible;
    seen = 1'b0;
    for (int e = 0; e < WINDOW; e++) begin
      pick[e] = source[e] & ~seen;
      seen = seen | source[e];
    end
  end

  always_comb begin
    pick_tag = '0;
    pick_age = '0;
    pick_bank = '0;
    for (int e = 0; e < WINDOW; e++) begin
      pick_tag = pick_tag | ({TW{pick[e]}} & TW'(e));
      pick_age = pick_age | ({TW{pick[e]}} & entry_age[TW*e +: TW]);
      pick_bank = pick_bank | ({4{pick[e]}} & store_bank[e]);
    end
  end

  // SLOT
  // The slot keeps its tag, age and bank. Half and row offset are read from the store through
  // the tag, beside the pick. A granted or empty slot takes the candidate, or else the element
  // of the index beat taken now. An older candidate displaces the occupant, which stays waiting.
  logic          take_refill;
  logic          displace;
  logic          next_valid;
  logic [TW-1:0] next_tag;
  logic [TW-1:0] next_age;
  logic [3:0]    next_bank;

  assign take_refill = win | ~slot_valid;
  assign displace = pick_valid & (pick_age < slot_age);

  always_comb begin
    if (take_refill && !pick_valid) begin
      next_valid = bypass & new_active;
      next_tag = tail;
      next_age = tail_age;
      next_bank = new_bank;
    end else if (take_refill || displace) begin
      next_valid = 1'b1;
      next_tag = pick_tag;
      next_age = pick_age;
      next_bank = pick_bank;
    end else begin
      next_valid = 1'b1;
      next_tag = slot_tag;
      next_age = slot_age;
      next_bank = slot_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_tag <= next_tag;
    slot_age <= next_age - TW'(retire);
    slot_bank <= next_bank;
  end

  always_comb begin
    logic [5:0] row;

    row = '0;
    for (int e = 0; e < WINDOW; e++) begin
      row = row | ({6{slot_onehot[e]}} & store_row[e]);
    end
    {slot_half, slot_row} = row;
  end

endmodule
