// One network stage: a column of switches exchanging granules that differ in one index bit.
module vperm_net_stage #(
  parameter int N = 8,                      // granules in the column
  parameter int XBIT = 0,                   // exchanged bit of the granule index
  parameter int TAGW = 5,
  parameter int TBIT = 0,                   // tag bit that selects the output
  parameter int AW = 4
) (
  input  logic              route,
  input  logic [N*32-1:0]   in_data,
  input  logic [N-1:0]      in_valid,
  input  logic [N*TAGW-1:0] in_tag,
  input  logic [N*AW-1:0]   in_age,
  input  logic [N*AW-1:0]   in_entry,
  output logic [N*32-1:0]   out_data,
  output logic [N-1:0]      out_valid,
  output logic [N*TAGW-1:0] out_tag,
  output logic [N*AW-1:0]   out_age,
  output logic [N*AW-1:0]   out_entry
);

  localparam int STEP = 1 << XBIT;

  for (genvar i = 0; i < N; i++) begin : g_switch
    if ((i & STEP) == 0) begin : g_pair
      vperm_switch #(
        .TAGW (TAGW),
        .TBIT (TBIT),
        .AW   (AW)
      ) u_switch (
        .route    (route),
        .a_data   (in_data[32*i +: 32]),
        .a_valid  (in_valid[i]),
        .a_tag    (in_tag[TAGW*i +: TAGW]),
        .a_age    (in_age[AW*i +: AW]),
        .a_entry  (in_entry[AW*i +: AW]),
        .b_data   (in_data[32*(i+STEP) +: 32]),
        .b_valid  (in_valid[i+STEP]),
        .b_tag    (in_tag[TAGW*(i+STEP) +: TAGW]),
        .b_age    (in_age[AW*(i+STEP) +: AW]),
        .b_entry  (in_entry[AW*(i+STEP) +: AW]),
        .y0_data  (out_data[32*i +: 32]),
        .y0_valid (out_valid[i]),
        .y0_tag   (out_tag[TAGW*i +: TAGW]),
        .y0_age   (out_age[AW*i +: AW]),
        .y0_entry (out_entry[AW*i +: AW]),
        .y1_data  (out_data[32*(i+STEP) +: 32]),
        .y1_valid (out_valid[i+STEP]),
        .y1_tag   (out_tag[TAGW*(i+STEP) +: TAGW]),
        .y1_age   (out_age[AW*(i+STEP) +: AW]),
        .y1_entry (out_entry[AW*(i+STEP) +: AW])
      );
    end
  end

endmodule
