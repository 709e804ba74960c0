// Oldest-first bank pick over the 32 gather slots, on coded slot ages.
module vperm_gather_pick #(
  parameter int WINDOW = 12
) (
  input  logic [31:0]          slot_valid,
  input  logic [32*4-1:0]      slot_bank,
  input  logic [32*WINDOW-1:0] slot_above,   // bit k: the age is above k, all ones when empty
  input  logic [32*WINDOW-1:0] slot_at,      // bit k: the age is k, zero when empty
  output logic [31:0]          win
);

  // A slot loses when another slot asks for the same bank with a lower (age, lane). Slot b is
  // older than slot a when b's age is some k that a's age is above, which is one AND-OR of the
  // two codes. An empty slot has no age bit set, so it never blocks.
  logic [31:0] same_bank [32];
  logic [31:0] younger   [32];   // younger[a][b]: slot b is strictly older than slot a
  logic [31:0] blocked   [32];   // blocked[a][b]: slot b keeps slot a from its bank

  // PAIRWISE ORDER
  always_comb begin
    for (int a = 0; a < 32; a++) begin
      same_bank[a] = '0;
      younger[a] = '0;
      for (int b = a + 1; b < 32; b++) begin
        same_bank[a][b] = slot_bank[4*a +: 4] == slot_bank[4*b +: 4];
        younger[a][b] = |(slot_at[WINDOW*b +: WINDOW] & slot_above[WINDOW*a +: WINDOW]);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 32; a++) begin
      blocked[a] = '0;
    end
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        blocked[b][a] = same_bank[a][b] & ~younger[a][b];
        blocked[a][b] = same_bank[a][b] & younger[a][b];
      end
    end
  end

  // WINNERS
  always_comb begin
    for (int l = 0; l < 32; l++) begin
      win[l] = slot_valid[l] & ~|blocked[l];
    end
  end

endmodule
