// Behavioural model of the thermal and droop sensor, whose reading ramps by itself while enabled.
module vperm_ts (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] thr,
  output logic [7:0] code,
  output logic       alarm
);

  // The reading climbs one code every eight clock cycles and wraps at 255, so a low threshold
  // raises the alarm within a few hundred cycles. A disabled sensor reads zero, which also
  // clears the model once the threshold register is reset.
  logic [2:0] prescale;
  logic [7:0] reading;

  always_ff @(posedge clk) begin
    if (!en) begin
      prescale <= 3'd0;
      reading <= 8'd0;
    end else begin
      prescale <= prescale + 3'd1;
      if (prescale == 3'd7) begin
        reading <= reading + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    code <= reading;
    alarm <= en && (reading > thr);
  end

endmodule
