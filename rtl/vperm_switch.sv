// Self-routing 2 x 2 switch of 32-bit granules; the older element wins a shared output.
module vperm_switch #(
  parameter int TAGW = 5,
  parameter int TBIT = 0,
  parameter int AW = 4
) (
  input  logic            route,             // 0: straight
  input  logic [31:0]     a_data,
  input  logic            a_valid,
  input  logic [TAGW-1:0] a_tag,
  input  logic [AW-1:0]   a_age,
  input  logic [AW-1:0]   a_entry,
  input  logic [31:0]     b_data,
  input  logic            b_valid,
  input  logic [TAGW-1:0] b_tag,
  input  logic [AW-1:0]   b_age,
  input  logic [AW-1:0]   b_entry,
  output logic [31:0]     y0_data,
  output logic            y0_valid,
  output logic [TAGW-1:0] y0_tag,
  output logic [AW-1:0]   y0_age,
  output logic [AW-1:0]   y0_entry,
  output logic [31:0]     y1_data,
  output logic            y1_valid,
  output logic [TAGW-1:0] y1_tag,
  output logic [AW-1:0]   y1_age,
  output logic [AW-1:0]   y1_entry
);

  logic a_side;
  logic b_side;
  logic clash;
  logic a_wins;
  logic a_go;
  logic b_go;
  logic y0_from_b;
  logic y1_from_a;

  // REQUESTED OUTPUTS
  assign a_side = route & a_tag[TBIT];
  assign b_side = ~route | b_tag[TBIT];

  // ARBITRATION, LOWER (AGE, TAG) WINS
  assign clash = a_valid & b_valid & (a_side == b_side);
  assign a_wins = {a_age, a_tag} < {b_age, b_tag};
  assign a_go = a_valid & (~clash | a_wins);
  assign b_go = b_valid & (~clash | ~a_wins);

  // OUTPUT SELECTION
  assign y0_from_b = b_go & ~b_side;
  assign y1_from_a = a_go & a_side;

  assign y0_valid = (a_go & ~a_side) | y0_from_b;
  assign y0_data = y0_from_b ? b_data : a_data;
  assign y0_tag = y0_from_b ? b_tag : a_tag;
  assign y0_age = y0_from_b ? b_age : a_age;
  assign y0_entry = y0_from_b ? b_entry : a_entry;

  assign y1_valid = y1_from_a | (b_go & b_side);
  assign y1_data = y1_from_a ? a_data : b_data;
  assign y1_tag = y1_from_a ? a_tag : b_tag;
  assign y1_age = y1_from_a ? a_age : b_age;
  assign y1_entry = y1_from_a ? a_entry : b_entry;

endmodule
