// Oldest-first bank pick over the 32 gather slots, from a registered age order.
module vperm_gather_pick #(
  parameter int OW = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      slot_valid,
  input  logic [32*4-1:0]  slot_bank,
  input  logic [32*OW-1:0] refill_age,
  input  logic [32*OW-1:0] hold_age,   // above every real age for an empty slot
  output logic [31:0]      win
);

  // A slot loses when another slot asks for the same bank with a lower (age, lane). The age
  // relation of every pair is registered from the slots' next ages, and the bank compare stays
  // on the slot registers. Both outcomes of both slots are compared ahead of the pick, and the
  // two winners select one of the four results.

  // The four results are kept as nets, so that the select by the winners stays behind them.
  logic [31:0]                         younger [32];   // younger[a][b], b > a: slot b is strictly older than slot a
  (* keep *) logic [31:0][31:0][3:0] younger_next;   // indexed by a, b and {win[a], win[b]}
  logic [31:0] same_bank    [32];
  logic [31:0] blocked      [32];   // blocked[a][b]: slot b keeps slot a from its bank

  // NEXT AGE ORDER
  always_comb begin
    younger_next = '0;
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        for (int c = 0; c < 4; c++) begin
          logic [OW-1:0] age_a;
          logic [OW-1:0] age_b;

          age_a = c[1] ? refill_age[OW*a +: OW] : hold_age[OW*a +: OW];
          age_b = c[0] ? refill_age[OW*b +: OW] : hold_age[OW*b +: OW];
          younger_next[a][b][c] = age_b < age_a;
        end
      end
    end
  end

  // Every slot is empty after reset with the same age, so no slot is older than another.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 32; a++) begin
        younger[a] <= '0;
      end
    end else begin
      for (int a = 0; a < 32; a++) begin
        for (int b = a + 1; b < 32; b++) begin
          younger[a][b] <= younger_next[a][b][{win[a], win[b]}];
        end
      end
    end
  end

  // PAIRWISE ORDER
  always_comb begin
    for (int a = 0; a < 32; a++) begin
      same_bank[a] = '0;
      blocked[a] = '0;
    end
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        same_bank[a][b] = slot_bank[4*a +: 4] == slot_bank[4*b +: 4];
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
