// Oldest-first bank pick over the 32 gather slots, from a registered pairwise order.
module vperm_gather_pick #(
  parameter int OW = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      slot_valid,
  input  logic [32*4-1:0]  refill_bank,
  input  logic [32*OW-1:0] refill_age,
  input  logic [32*4-1:0]  hold_bank,
  input  logic [32*OW-1:0] hold_age,   // above every real age for an empty slot
  output logic [31:0]      win
);

  // A slot loses when another slot asks for the same bank with a lower (age, lane). The pair
  // relation is registered from the slots' next values, so the pick itself is one NOR per slot.
  // For every pair both outcomes of both slots are compared ahead of the pick, and the two
  // winners select one of the four results.

  // The four results are kept as nets, so that the select by the winners stays behind them.
  logic [31:0]                         blocked [32];   // blocked[a][b]: slot b keeps slot a from its bank
  (* keep *) logic [31:0][31:0][3:0] blocked_next;   // indexed by a, b and {win[a], win[b]}

  // NEXT PAIRWISE ORDER
  always_comb begin
    blocked_next = '0;
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        for (int c = 0; c < 4; c++) begin
          logic [3:0]    bank_a;
          logic [3:0]    bank_b;
          logic [OW-1:0] age_a;
          logic [OW-1:0] age_b;
          logic          same_bank;
          logic          younger;   // slot b strictly older than slot a

          bank_a = c[1] ? refill_bank[4*a +: 4] : hold_bank[4*a +: 4];
          age_a = c[1] ? refill_age[OW*a +: OW] : hold_age[OW*a +: OW];
          bank_b = c[0] ? refill_bank[4*b +: 4] : hold_bank[4*b +: 4];
          age_b = c[0] ? refill_age[OW*b +: OW] : hold_age[OW*b +: OW];
          same_bank = bank_a == bank_b;
          younger = age_b < age_a;
          blocked_next[a][b][c] = same_bank & younger;
          blocked_next[b][a][{c[0], c[1]}] = same_bank & ~younger;
        end
      end
    end
  end

  // After reset every slot is empty. An empty slot's own row is never read, because its
  // slot_valid is low, and it blocks no other slot, so zero is the right relation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 32; a++) begin
        blocked[a] <= '0;
      end
    end else begin
      for (int a = 0; a < 32; a++) begin
        for (int b = 0; b < 32; b++) begin
          if (a != b) begin
            blocked[a][b] <= blocked_next[a][b][{win[a], win[b]}];
          end
        end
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
