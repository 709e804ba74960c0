// One 32-bit fold ALU; two neighbours pair up for 64-bit elements.
module vperm_fold_alu (
  input  logic [2:0]  op,
  input  logic        unsigned_cmp,
  input  logic        pair_lo,           // low word of a 64-bit pair
  input  logic        pair_hi,           // high word of a 64-bit pair
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carry_in,          // from the low word
  input  logic        lo_below_in,       // low word a < b, unsigned
  input  logic        less_in,           // pair decision, from the high word
  output logic        carry_out,
  output logic        below_out,
  output logic        less_out,
  output logic [31:0] y
);

  import vperm_pkg::*;

  logic [32:0] sum;
  logic        word_below;
  logic        word_equal;
  logic        word_less;
  logic        less;

  // ADD
  assign sum = {1'b0, a} + {1'b0, b} + {32'd0, pair_hi & carry_in};
  assign carry_out = sum[32];

  // COMPARE
  assign word_below = a < b;
  assign word_equal = a == b;
  assign word_less = unsigned_cmp ? word_below : ($signed(a) < $signed(b));
  assign below_out = word_below;
  assign less_out = pair_hi ? (word_less | (word_equal & lo_below_in)) : word_less;
  assign less = pair_lo ? less_in : less_out;

  // RESULT
  always_comb begin
    case (op)
      RED_SUM: y = sum[31:0];
      RED_MIN: y = less ? a : b;
      RED_MAX: y = less ? b : a;
      RED_AND: y = a & b;
      RED_OR: y = a | b;
      default: y = a ^ b;
    endcase
  end

endmodule
