// Record layout of the vector files and the data and signature functions shared with the generator.
package vperm_tb_pkg;

  // FILE LAYOUT
  localparam logic [31:0] MAGIC = 32'h5650_4D54;
  localparam int HEADER_WORDS = 16;
  localparam int UOP_WORDS = 8;
  localparam int INDEX_WORDS = 13;
  localparam int WRITE_WORDS = 8;
  localparam int RED_WORDS = 4;

  // CONTROL WORD OF A MICRO-OP
  localparam logic [31:0] PHASE_MASK = 32'h0000_000F;
  localparam logic [31:0] DRAIN = 32'h0000_0010;
  localparam logic [31:0] SEGMENT = 32'h0000_0020;
  localparam logic [31:0] HOLD = 32'h0000_0040;
  localparam logic [31:0] LATE_OPERANDS = 32'h0000_0080;
  localparam logic [31:0] LATE_INDICES = 32'h0000_0100;
  localparam logic [31:0] EVEN_WRITES = 32'h0000_0200;
  localparam logic [31:0] RESET_AFTER = 32'h0000_0400;
  localparam logic [31:0] COUNT_REPLAYS = 32'h0000_0800;
  localparam logic [31:0] LAST_BEAT_GAP = 32'h0000_F000;     // cycles op_valid stays low before the last beat
  localparam int LAST_BEAT_GAP_SHIFT = 12;
  localparam int PARAMETER_SHIFT = 16;

  // PACE WORD OF A MICRO-OP
  localparam logic [31:0] FULL_RATE = 32'h0000_0001;     // every operand beat taken the cycle after the one before
  localparam logic [31:0] LAST_INDEX_DELAY = 32'h0000_FF00;  // last index beat first offered this many
  localparam int LAST_INDEX_DELAY_SHIFT = 8;                 // cycles after the last operand beat
  localparam int WRITE_CYCLE_SHIFT = 16;                 // first write, from the previous micro-op's first beat

  // WORKLOAD PHASES
  localparam int PHASES = 8;
  localparam int PHASE_GATHER32 = 1;
  localparam int PHASE_GATHER64 = 2;
  localparam int PHASE_TRANSPOSE = 3;
  localparam int PHASE_SLIDE = 4;
  localparam int PHASE_COMPRESS = 5;
  localparam int PHASE_BITREVERSE = 6;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_TS_CTRL = 8'h02;
  localparam logic [7:0] REG_TS_DATA = 8'h03;
  localparam logic [7:0] REG_UOP_COUNT = 8'h10;
  localparam logic [7:0] REG_REPLAY_COUNT = 8'h11;
  localparam logic [7:0] REG_STATUS = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h5650_4D01;

  // OPERAND DATA
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [1023:0] operand_beat(input logic [31:0] seed, input int ordinal);
    logic [1023:0] beat;
    for (int g = 0; g < 32; g++) begin
      beat[32*g +: 32] = mix32(seed + 32'(ordinal) * 32'd32 + 32'(g));
    end
    return beat;
  endfunction

  // RESULT SIGNATURE
  function automatic logic [63:0] beat_signature(input logic [1023:0] data);
    logic [63:0] value;
    value = 64'hCBF2_9CE4_8422_2325;
    for (int g = 0; g < 32; g++) begin
      value = (value ^ {32'd0, data[32*g +: 32]}) * 64'h0000_0100_0000_01B3;
    end
    return value;
  endfunction

  // MESSAGES
  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      4'd0: return "LOAD";
      4'd1: return "SLIDEUP";
      4'd2: return "SLIDEDOWN";
      4'd3: return "GATHER";
      4'd4: return "COMPRESS";
      4'd8: return "REDSUM";
      4'd9: return "REDMIN";
      4'd10: return "REDMAX";
      4'd11: return "REDAND";
      4'd12: return "REDOR";
      4'd13: return "REDXOR";
      default: return $sformatf("RESERVED%0d", opcode);
    endcase
  endfunction

  function automatic string uop_text(input logic [63:0] uop);
    string text;
    text = $sformatf("%s e%0d m%0d vl=%0d", opcode_name(uop[3:0]), uop[4] ? 64 : 32, 1 << uop[6:5], uop[26:16]);
    if (uop[3:0] == 4'd1 || uop[3:0] == 4'd2) begin
      text = {text, $sformatf(" off=%0d", uop[47:32])};
    end
    if (uop[3:0] == 4'd0 || uop[3:0] == 4'd3) begin
      text = {text, $sformatf(" g%0d", uop[9:8])};
    end
    if (uop[7]) begin
      text = {text, " masked"};
    end
    return text;
  endfunction

endpackage
