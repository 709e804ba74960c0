// Thermal and droop sensor, a hard macro of which the RTL sees the ports alone.
(* blackbox *)
module vperm_ts (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] thr,
  output logic [7:0] code,
  output logic       alarm
);

endmodule
