// Self-checking top-level testbench that plays a vector file from tests/cases against vperm.
module vperm_tb;
  import vperm_tb_pkg::*;

  localparam int VECTOR_WORDS = 1 << 19;
  localparam int MAX_UOPS = 4096;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_STREAMS = 64;
  localparam int LATENCY_LIMIT = 9;
  localparam int STALL_LIMIT = 6000;
  localparam int IDLE_CYCLES = 32;
  localparam real GATHER_RATE = 16.0;
  localparam real SOURCE_RATE = 1024.0;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rp_clk = 1'b0;
  logic rp_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;
  logic uop_valid = 1'b0;
  logic uop_ready;
  logic [63:0] uop_data = '0;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [1023:0] op_data = '0;
  logic ix_valid = 1'b0;
  logic ix_ready;
  logic [383:0] ix_index = '0;
  logic [31:0] ix_mask = '0;
  logic res_valid;
  logic [1023:0] res_data;
  logic [31:0] res_we;
  logic [4:0] res_beat;
  logic res_last;
  logic red_valid;
  logic [63:0] red_data;
  logic ts_alarm;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [7:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;

  vperm dut (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .uop_valid(uop_valid),
    .uop_ready(uop_ready),
    .uop_data(uop_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .ix_valid(ix_valid),
    .ix_ready(ix_ready),
    .ix_index(ix_index),
    .ix_mask(ix_mask),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_we(res_we),
    .res_beat(res_beat),
    .res_last(res_last),
    .red_valid(red_valid),
    .red_data(red_data),
    .ts_alarm(ts_alarm),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata)
  );

  // RUN SETTINGS
  string test_name = "ops32";
  string case_path = "";
  real period_ns = 1.0;
  int seed = 0;
  int gap_percent = 0;
  int late_cycles = 0;
  int max_cycles = 80000;

  // VECTORS
  logic [31:0] vectors [0:VECTOR_WORDS-1] = '{default: '0};
  logic [31:0] data_seed = '0;
  int uop_count = 0;
  int index_count = 0;
  int write_count = 0;
  int red_count = 0;
  int operand_count = 0;
  int uop_base = 0;
  int index_base = 0;
  int write_base = 0;
  int red_base = 0;

  logic [63:0] uop_word [0:MAX_UOPS-1] = '{default: '0};
  logic [31:0] uop_control [0:MAX_UOPS-1] = '{default: '0};
  logic [31:0] uop_pace [0:MAX_UOPS-1] = '{default: '0};
  int first_operand [0:MAX_UOPS] = '{default: 0};
  int first_index [0:MAX_UOPS] = '{default: 0};
  int first_write [0:MAX_UOPS] = '{default: 0};
  int first_red [0:MAX_UOPS] = '{default: 0};
  int hold_number [0:MAX_UOPS-1] = '{default: 0};
  int segment_of [0:MAX_UOPS-1] = '{default: 0};
  int segment_first [0:MAX_SEGMENTS] = '{default: 0};
  int segment_count = 0;
  int operand_owner [0:MAX_BEATS-1] = '{default: 0};
  int index_owner [0:MAX_BEATS-1] = '{default: 0};
  int stream_of [0:MAX_UOPS-1] = '{default: -1};
  int stream_first [0:MAX_STREAMS-1] = '{default: 0};
  int stream_count = 0;

  // CLK-SIDE STATE
  int cycle = 0;
  int uop_next = 0;
  int operand_next = 0;
  int index_next = 0;
  int write_next = 0;
  int red_next = 0;
  bit uop_offered = 1'b0;
  bit operand_offered = 1'b0;
  bit index_offered = 1'b0;
  int uop_sent_cycle [0:MAX_UOPS-1] = '{default: 0};
  int operand_cycle [0:MAX_BEATS-1] = '{default: 0};
  int index_cycle [0:MAX_BEATS-1] = '{default: 0};
  int drained_cycles = 0;
  int idle_cycles = 0;
  bit clk_idle = 1'b0;
  bit stream_done = 1'b0;
  int last_progress = 0;
  logic [31:0] random_state = '0;

  // CLK RESETS
  int clk_reset_request = 0;
  int reset_cycles_left = 5;                  // rst_n rises at the fifth edge after power-up
  bit reset_level = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  int resets_done = 0;
  int segment_now = 0;
  bit reset_window = 1'b0;
  bit clk_reset_seen = 1'b0;                  // the power-up reset has acted
  int reset_at = -1;
  int reset_owner = -1;

  // CHECKS AND FIGURES
  bit failed = 1'b0;
  int worst_latency = 0;
  int worst_slide_latency = 0;
  int worst_compress_latency = 0;
  int latency_samples = 0;
  int last_marks = 0;
  int vector_uops = 0;
  int spacing_owner = -1;
  int spacing_count = 0;
  int spacing_cycle = 0;
  int phase_first_write [PHASES] = '{default: 0};
  int phase_last_write [PHASES] = '{default: 0};
  int phase_elements [PHASES] = '{default: 0};
  int phase_first_elements [PHASES] = '{default: 0};
  int phase_writes [PHASES] = '{default: 0};
  int phase_first_operand [PHASES] = '{default: 0};
  int phase_last_operand [PHASES] = '{default: 0};
  int phase_operands [PHASES] = '{default: 0};
  int stream_beats [0:MAX_STREAMS-1] = '{default: 0};
  int stream_idle [0:MAX_STREAMS-1] = '{default: 0};
  int stream_unoffered [0:MAX_STREAMS-1] = '{default: 0};
  int stream_missed_writes [0:MAX_STREAMS-1] = '{default: 0};
  string stream_writes [0:MAX_STREAMS-1];
  string stream_expected [0:MAX_STREAMS-1];

  // REGISTER PORT STATE
  int holds_released = 0;
  bit rp_done = 1'b0;
  int rp_low_edges = 0;
  int rp_high_edges = 0;
  bit rp_reset_seen = 1'b0;
  bit status_window = 1'b0;                   // a STATUS read is pending
  bit status_owed = 1'b0;                     // in all its clk cycles a taken micro-op owed beats
  bit status_quiet = 1'b0;                    // in all its clk cycles the unit was idle
  int status_checks = 0;
  bit rp_ack_before = 1'b0;
  bit sensor_enabled = 1'b0;
  int sensor_quiet = 0;
  int rp_accesses = 0;
  logic [31:0] rp_random_state = '0;

  // FAILURE REPORT
  // The simulator stops at the end of the time step, so code after a failure can still run;
  // the failed flag keeps it from reporting a pass.
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic string uop_name(input int number);
    if (number < 0 || number >= uop_count) begin
      return $sformatf("micro-op %0d", number);
    end
    return $sformatf("micro-op %0d (%s)", number, uop_text(uop_word[number]));
  endfunction

  function automatic int rp_random(input int limit);
    rp_random_state = rp_random_state ^ (rp_random_state << 13);
    rp_random_state = rp_random_state ^ (rp_random_state >> 17);
    rp_random_state = rp_random_state ^ (rp_random_state << 5);
    return int'(rp_random_state % 32'(limit));
  endfunction

  function automatic int write_owner(input int number);
    if (number < 0 || number >= write_count) begin
      return -1;
    end
    return int'(vectors[write_base + WRITE_WORDS * number]);
  endfunction

  function automatic bit chance(input int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < 32'(percent);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register-port clock runs 0.1% slow against its 4 ns, so its edges walk across the
  // whole clk cycle over a run, as an asynchronous clock would.
  initial begin
    #(0.37);
    forever begin
      #(2.002);
      rp_clk = ~rp_clk;
    end
  end

  // VECTOR FILE
  task automatic load_vectors;
    int record;
    int segment;
    int holds;
    $readmemh(case_path, vectors);
    if (vectors[0] !== MAGIC) begin
      fail($sformatf("%s is missing or is not a vector file", case_path));
    end
    data_seed = vectors[1];
    uop_count = int'(vectors[2]);
    index_count = int'(vectors[3]);
    write_count = int'(vectors[4]);
    red_count = int'(vectors[5]);
    operand_count = int'(vectors[6]);
    uop_base = int'(vectors[7]);
    index_base = int'(vectors[8]);
    write_base = int'(vectors[9]);
    red_base = int'(vectors[10]);
    if (uop_count > MAX_UOPS || operand_count > MAX_BEATS || index_count > MAX_BEATS
        || red_base + RED_WORDS * red_count > VECTOR_WORDS) begin
      fail($sformatf("%s is larger than the bench's tables", case_path));
    end

    segment = 0;
    holds = 0;
    segment_first[0] = 0;
    first_operand[0] = 0;
    first_index[0] = 0;
    first_write[0] = 0;
    first_red[0] = 0;
    vector_uops = 0;
    for (int u = 0; u < uop_count; u++) begin
      record = uop_base + UOP_WORDS * u;
      uop_word[u] = {vectors[record + 1], vectors[record]};
      uop_control[u] = vectors[record + 6];
      uop_pace[u] = vectors[record + 7];
      if ((uop_pace[u] & FULL_RATE) != 0) begin
        if (u == 0 || stream_of[u - 1] < 0) begin
          if (stream_count >= MAX_STREAMS) begin
            fail($sformatf("%s has more than %0d full-rate streams", case_path, MAX_STREAMS));
          end
          stream_first[stream_count] = u;
          stream_count++;
        end
        stream_of[u] = stream_count - 1;
      end
      if ((uop_pace[u] >> WRITE_CYCLE_SHIFT) != 0
          && (stream_of[u] < 0 || u == 0 || stream_of[u - 1] != stream_of[u])) begin
        fail($sformatf("%s times the writes of micro-op %0d outside a full-rate stream", case_path, u));
      end
      if (u > 0 && (uop_control[u] & SEGMENT) != 0) begin
        if (segment + 1 >= MAX_SEGMENTS) begin
          fail($sformatf("%s has more than %0d segments", case_path, MAX_SEGMENTS));
        end
        segment++;
        segment_first[segment] = u;
      end
      segment_of[u] = segment;
      hold_number[u] = holds;
      if ((uop_control[u] & HOLD) != 0) begin
        holds++;
      end
      for (int k = 0; k < int'(vectors[record + 2]); k++) begin
        operand_owner[first_operand[u] + k] = u;
      end
      for (int k = 0; k < int'(vectors[record + 3]); k++) begin
        index_owner[first_index[u] + k] = u;
      end
      first_operand[u + 1] = first_operand[u] + int'(vectors[record + 2]);
      first_index[u + 1] = first_index[u] + int'(vectors[record + 3]);
      first_write[u + 1] = first_write[u] + int'(vectors[record + 4]);
      first_red[u + 1] = first_red[u] + int'(vectors[record + 5]);
      if (uop_word[u][3:0] inside {4'd1, 4'd2, 4'd3, 4'd4}) begin
        vector_uops++;
      end
    end
    segment_count = segment + 1;
    segment_first[segment_count] = uop_count;
    if (first_operand[uop_count] != operand_count || first_index[uop_count] != index_count
        || first_write[uop_count] != write_count || first_red[uop_count] != red_count) begin
      fail($sformatf("%s has inconsistent record counts", case_path));
    end
    $display("bench: %s, %0d micro-ops, %0d operand beats, %0d index beats, %0d writes, %0d reductions",
             case_path, uop_count, operand_count, index_count, write_count, red_count);
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    case_path = {"tests/cases/", test_name, ".hex"};
    void'($value$plusargs("vectors=%s", case_path));
    load_vectors();

    // The vector file sets the traffic; plusargs may override it
    gap_percent = int'(vectors[11]);
    late_cycles = int'(vectors[12]);
    seed = int'(vectors[13]);
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("late=%d", late_cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ 32'(seed);
    rp_random_state = 32'h8765_4321 ^ 32'(seed);
    $display("bench: valid gaps %0d%%, late beats %0d cycles, seed %0d", gap_percent, late_cycles, seed);
    // Index beats that wait on the bus would space the writes of a hot bank apart
    if (gap_percent != 0 && int'(vectors[11]) == 0) begin
      $display("bench: valid gaps set by a plusarg, so the spacing of hot-bank writes is not checked");
    end

    wait (stream_done && rp_done);
    repeat (IDLE_CYCLES) @(posedge clk);

    if (last_marks != vector_uops && segment_count == 1) begin
      fail($sformatf("%0d writes carried res_last for %0d micro-ops with a vector destination",
                     last_marks, vector_uops));
    end
    $display("bench: %0d cycles, %0d register accesses, %0d STATUS reads with a known value", cycle,
             rp_accesses, status_checks);
    report_streams();
    report_figures();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // FIGURES
  function automatic real element_rate(input int phase);
    if (phase_writes[phase] < 2 || phase_last_write[phase] == phase_first_write[phase]) begin
      return 0.0;
    end
    return real'(phase_elements[phase] - phase_first_elements[phase])
           / real'(phase_last_write[phase] - phase_first_write[phase]);
  endfunction

  function automatic real source_rate(input int phase);
    if (phase_operands[phase] < 2 || phase_last_operand[phase] == phase_first_operand[phase]) begin
      return 0.0;
    end
    return 1024.0 * real'(phase_operands[phase] - 1)
           / real'(phase_last_operand[phase] - phase_first_operand[phase]);
  endfunction

  // A full-rate stream is judged once it has run, so that every stream's count is printed
  task automatic report_streams;
    int idle;
    int unoffered;
    int idle_streams;
    int missed;
    idle = 0;
    unoffered = 0;
    idle_streams = 0;
    missed = 0;
    for (int s = 0; s < stream_count; s++) begin
      $display("bench: full-rate stream %0d from %0s: %0d operand beats, %0d idle cycles (%0d with op_valid low)%0s",
               s, uop_name(stream_first[s]), stream_beats[s], stream_idle[s], stream_unoffered[s],
               stream_writes[s] == "" ? "" : {", timed writes at", stream_writes[s], ", expected", stream_expected[s]});
      idle += stream_idle[s];
      unoffered += stream_unoffered[s];
      idle_streams += int'(stream_idle[s] != 0);
      missed += stream_missed_writes[s];
    end
    if (idle != 0) begin
      fail($sformatf("%0d of %0d full-rate streams left %0d operand cycles idle, with op_valid high in %0d of them",
                     idle_streams, stream_count, idle, idle - unoffered));
    end
    if (missed != 0) begin
      fail($sformatf("%0d writes in full-rate streams left off their cycle", missed));
    end
  endtask

  task automatic report_figures;
    real gather32;
    real gather64;
    if (latency_samples > 0) begin
      $display("bench: worst latency %0d cycles over slides, %0d over compresses", worst_slide_latency,
               worst_compress_latency);
      $display("FIGURE slide_latency %0d", worst_latency);
    end
    if (phase_writes[PHASE_GATHER32] > 0 || phase_writes[PHASE_GATHER64] > 0) begin
      gather32 = element_rate(PHASE_GATHER32);
      gather64 = element_rate(PHASE_GATHER64);
      $display("bench: gather elements per cycle %0.2f at 32 bits, %0.2f at 64 bits", gather32, gather64);
      $display("FIGURE gather_epc %0.2f", gather32 < gather64 ? gather32 : gather64);
    end
    if (phase_writes[PHASE_TRANSPOSE] > 0) begin
      $display("FIGURE gather_transpose_epc %0.2f", element_rate(PHASE_TRANSPOSE));
    end
    if (phase_writes[PHASE_BITREVERSE] > 0) begin
      $display("FIGURE gather_bitreverse_epc %0.2f", element_rate(PHASE_BITREVERSE));
    end
    if (phase_operands[PHASE_SLIDE] > 0) begin
      $display("FIGURE slide_bpc %0.1f", source_rate(PHASE_SLIDE));
    end
    if (phase_operands[PHASE_COMPRESS] > 0) begin
      $display("FIGURE compress_bpc %0.1f", source_rate(PHASE_COMPRESS));
    end

    // Rates against the stated ones, at the precision printed, when the traffic has no gaps
    if (gap_percent == 0) begin
      if ((phase_writes[PHASE_GATHER32] > 0 || phase_writes[PHASE_GATHER64] > 0)
          && (gather32 < GATHER_RATE - 0.005 || gather64 < GATHER_RATE - 0.005)) begin
        fail($sformatf("gathers without bank or switch conflicts deliver %0.2f and %0.2f elements a cycle, below %0.0f",
                       gather32, gather64, GATHER_RATE));
      end
      if (phase_operands[PHASE_SLIDE] > 0 && source_rate(PHASE_SLIDE) < SOURCE_RATE - 0.05) begin
        fail($sformatf("back-to-back slides take %0.1f source bits a cycle, below %0.0f", source_rate(PHASE_SLIDE),
                       SOURCE_RATE));
      end
      if (phase_operands[PHASE_COMPRESS] > 0 && source_rate(PHASE_COMPRESS) < SOURCE_RATE - 0.05) begin
        fail($sformatf("back-to-back compresses take %0.1f source bits a cycle, below %0.0f",
                       source_rate(PHASE_COMPRESS), SOURCE_RATE));
      end
    end
  endtask

  // CLK DOMAIN
  always @(posedge clk) begin
    cycle++;
    watch_reset();
    check_results();
    check_reductions();
    watch_pace();
    book_transfers();
    trigger_reset();
    step_reset();
    offer_uop();
    offer_operand();
    offer_index();
    update_idle();
    watch_status();
  end

  // Outputs may still show traffic for three edges after rst_n falls, because the reset is
  // synchronized by two flops and the readies are registered; from then until three edges
  // after it rises they must be quiet. Before the power-up reset has acted, the outputs come
  // from flops that no reset has reached yet, so none of them is judged.
  task automatic watch_reset;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    reset_window = (!rst_n && low_edges > 3) || (rst_n && high_edges <= 3);
    if (!rst_n && low_edges > 3) begin
      clk_reset_seen = 1'b1;
    end

    if (reset_window) begin
      assert (!uop_ready && !op_ready && !ix_ready)
      else fail($sformatf("a ready is high %0s (uop_ready %b, op_ready %b, ix_ready %b)",
                          rst_n ? "in the three cycles after rst_n rose" : "while rst_n is low",
                          uop_ready, op_ready, ix_ready));
      assert (!res_valid && !red_valid)
      else fail($sformatf("res_valid %b or red_valid %b high %0s", res_valid, red_valid,
                          rst_n ? "in the three cycles after rst_n rose" : "while rst_n is low"));
    end

    if (!rst_n && low_edges == 4 && resets_done > 0) begin
      flush_stream();
    end
  endtask

  task automatic flush_stream;
    int first;
    if (segment_now + 1 >= segment_count) begin
      fail("a clk reset came with no vector segment left to play after it");
    end
    segment_now++;
    first = segment_first[segment_now];
    $display("bench: clk reset at cycle %0d with %0d operand beats, %0d index beats and %0d writes owed",
             cycle, first_operand[first] - operand_next, first_index[first] - index_next,
             first_write[first] - write_next);
    $display("bench: playing on from micro-op %0d", first);
    uop_next = first;
    operand_next = first_operand[first];
    index_next = first_index[first];
    write_next = first_write[first];
    red_next = first_red[first];
  endtask

  task automatic check_results;
    int record;
    int owner;
    int beat;
    bit last;
    logic [31:0] enables;
    logic [63:0] expected_signature;
    int operand_need;
    int index_need;
    int reference;
    int latency;
    int phase;
    int elements;

    if (!clk_reset_seen || reset_window || !res_valid) begin
      return;
    end
    if (write_next >= write_count || segment_of[write_owner(write_next)] != segment_now) begin
      fail($sformatf("unexpected result write, res_beat %0d res_last %b res_we %h, after the writes of %0s",
                     res_beat, res_last, res_we, uop_name(write_owner(write_next - 1))));
    end

    record = write_base + WRITE_WORDS * write_next;
    owner = int'(vectors[record]);
    beat = int'(vectors[record + 1][4:0]);
    last = vectors[record + 1][8];
    enables = vectors[record + 2];
    expected_signature = {vectors[record + 4], vectors[record + 3]};
    operand_need = int'(vectors[record + 5]);
    index_need = int'(vectors[record + 6]);

    // Empty closing writes
    if (enables == 32'd0 && last && !(res_we == 32'd0 && res_last)) begin
      fail($sformatf("%s: its empty write with res_last is missing; got res_beat %0d res_we %h res_last %b",
                     uop_name(owner), res_beat, res_we, res_last));
    end
    if (res_we == 32'd0 && res_last && !(enables == 32'd0 && last)) begin
      fail($sformatf("%s: an empty write with res_last came where beat %0d (res_we %h, res_last %b) is expected",
                     uop_name(owner), beat, enables, last));
    end

    if (owner >= uop_next) begin
      fail($sformatf("result write for %s before the micro-op was taken", uop_name(owner)));
    end

    assert (res_last == last)
    else fail($sformatf("%s write of beat %0d: res_last %b, expected %b (exactly one res_last per micro-op)",
                        uop_name(owner), beat, res_last, last));
    if (res_beat != 5'(beat)) begin
      fail($sformatf("%s: res_beat %0d, expected %0d", uop_name(owner), res_beat, beat));
    end
    if (res_we != enables) begin
      fail($sformatf("%s beat %0d: res_we %h, expected %h", uop_name(owner), beat, res_we, enables));
    end
    if (beat_signature(res_data) != expected_signature) begin
      if (!failed) begin
        $display("bench: res_data %h", res_data);
      end
      fail($sformatf("%s beat %0d: res_data differs from the model (tests/gen_cases.py %s --show %0d prints it)",
                     uop_name(owner), beat, test_name, owner));
    end

    if (operand_need != 0 || index_need != 0) begin
      reference = 0;
      if (operand_need != 0) begin
        if (operand_need > operand_next) begin
          fail($sformatf("%s beat %0d left before the source beat it needs was taken", uop_name(owner), beat));
        end
        reference = operand_cycle[operand_need - 1];
      end
      if (index_need != 0) begin
        if (index_need > index_next) begin
          fail($sformatf("%s beat %0d left before the mask beat it needs was taken", uop_name(owner), beat));
        end
        if (index_cycle[index_need - 1] > reference) begin
          reference = index_cycle[index_need - 1];
        end
      end
      latency = cycle - reference;
      latency_samples++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (uop_word[owner][3:0] == 4'd4) begin
        worst_compress_latency = latency > worst_compress_latency ? latency : worst_compress_latency;
      end else begin
        worst_slide_latency = latency > worst_slide_latency ? latency : worst_slide_latency;
      end
      if (latency > LATENCY_LIMIT) begin
        if (!failed) begin
          $display("bench: operand beat %0d taken in cycle %0d, mask beat %0d in cycle %0d", operand_need - 1,
                   operand_need != 0 ? operand_cycle[operand_need - 1] : 0, index_need - 1,
                   index_need != 0 ? index_cycle[index_need - 1] : 0);
        end
        fail($sformatf("%s beat %0d left %0d cycles after the last source beat it needs (limit %0d)",
                       uop_name(owner), beat, latency, LATENCY_LIMIT));
      end
    end

    // A bank that every slot wants takes the beats oldest first, one element a cycle
    if (owner != spacing_owner) begin
      spacing_owner = owner;
      spacing_count = 0;
    end
    spacing_count++;
    if ((uop_control[owner] & EVEN_WRITES) != 0 && gap_percent == 0 && spacing_count >= 3
        && cycle - spacing_cycle != int'(uop_control[owner] >> PARAMETER_SHIFT)) begin
      fail($sformatf("%s beat %0d left %0d cycles after the write before it, expected %0d (oldest-first grants of its hot bank)",
                     uop_name(owner), beat, cycle - spacing_cycle, uop_control[owner] >> PARAMETER_SHIFT));
    end
    spacing_cycle = cycle;

    phase = int'(uop_control[owner] & PHASE_MASK);
    elements = $countones(res_we) >> uop_word[owner][4];
    if (phase_writes[phase] == 0) begin
      phase_first_write[phase] = cycle;
      phase_first_elements[phase] = elements;
    end
    phase_last_write[phase] = cycle;
    phase_elements[phase] += elements;
    phase_writes[phase]++;

    if ((uop_pace[owner] >> WRITE_CYCLE_SHIFT) != 0) begin
      time_write(owner);
    end

    if (last) begin
      last_marks++;
    end
    write_next++;
    last_progress = cycle;
  endtask

  // Writes timed from t, the first operand beat of the micro-op before, one a cycle
  task automatic time_write(input int owner);
    int stream;
    int start;
    int expected;
    stream = stream_of[owner];
    start = operand_cycle[first_operand[owner - 1]];
    expected = int'(uop_pace[owner] >> WRITE_CYCLE_SHIFT) + write_next - first_write[owner];
    stream_writes[stream] = {stream_writes[stream], $sformatf(" t+%0d", cycle - start)};
    stream_expected[stream] = {stream_expected[stream], $sformatf(" t+%0d", expected)};
    if (cycle - start != expected) begin
      stream_missed_writes[stream]++;
    end
  endtask

  task automatic check_reductions;
    int record;
    int owner;
    logic [63:0] expected;

    if (!clk_reset_seen || reset_window || !red_valid) begin
      return;
    end
    if (red_next >= red_count || segment_of[vectors[red_base + RED_WORDS * red_next]] != segment_now) begin
      fail($sformatf("unexpected reduction result %h", red_data));
    end
    record = red_base + RED_WORDS * red_next;
    owner = int'(vectors[record]);
    expected = {vectors[record + 2], vectors[record + 1]};
    if (owner >= uop_next) begin
      fail($sformatf("reduction result for %s before the micro-op was taken", uop_name(owner)));
    end
    if (red_data != expected) begin
      fail($sformatf("%s: red_data %h, expected %h", uop_name(owner), red_data, expected));
    end
    red_next++;
    last_progress = cycle;
  endtask

  // While the next operand beat belongs to a full-rate stream, every cycle must take one.
  task automatic watch_pace;
    int stream;
    if (!clk_reset_seen || reset_window || operand_next >= operand_count) begin
      return;
    end
    stream = stream_of[operand_owner[operand_next]];
    if (stream < 0) begin
      return;
    end
    if (op_valid && op_ready) begin
      stream_beats[stream]++;
    end else begin
      stream_idle[stream]++;
      stream_unoffered[stream] += int'(!op_valid);
    end
  endtask

  // Transfers happen at this edge when valid and ready were both high before it.
  task automatic book_transfers;
    int phase;
    if (!clk_reset_seen) begin
      return;
    end
    if (uop_valid && uop_ready) begin
      uop_sent_cycle[uop_next] = cycle;
      uop_next++;
      uop_offered = 1'b0;
      last_progress = cycle;
    end
    if (op_valid && op_ready) begin
      arm_reset(operand_owner[operand_next]);
      operand_cycle[operand_next] = cycle;
      phase = int'(uop_control[operand_owner[operand_next]] & PHASE_MASK);
      if (phase_operands[phase] == 0) begin
        phase_first_operand[phase] = cycle;
      end
      phase_last_operand[phase] = cycle;
      phase_operands[phase]++;
      operand_next++;
      operand_offered = 1'b0;
      last_progress = cycle;
    end
    if (ix_valid && ix_ready) begin
      arm_reset(index_owner[index_next]);
      index_cycle[index_next] = cycle;
      index_next++;
      index_offered = 1'b0;
      last_progress = cycle;
    end
  endtask

  // Resets that the vectors place a number of cycles after the first beat of a micro-op,
  // held for 4 to 9 cycles
  task automatic arm_reset(input int owner);
    if ((uop_control[owner] & RESET_AFTER) != 0 && owner != reset_owner) begin
      reset_owner = owner;
      reset_at = cycle + int'(uop_control[owner] >> PARAMETER_SHIFT);
    end
  endtask

  task automatic trigger_reset;
    if (reset_at >= 0 && cycle >= reset_at) begin
      clk_reset_request = 4 + segment_now % 6;
      reset_at = -1;
    end
  endtask

  task automatic step_reset;
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      if (reset_cycles_left == 0) begin
        rst_n <= 1'b1;
        reset_level = 1'b1;
      end
    end else if (clk_reset_request > 0) begin
      rst_n <= 1'b0;
      reset_level = 1'b0;
      reset_cycles_left = clk_reset_request;
      clk_reset_request = 0;
      resets_done++;
      uop_valid <= 1'b0;
      op_valid <= 1'b0;
      ix_valid <= 1'b0;
      uop_offered = 1'b0;
      operand_offered = 1'b0;
      index_offered = 1'b0;
    end
  endtask

  function automatic bit drained_before(input int u);
    return operand_next == first_operand[u] && index_next == first_index[u]
           && write_next == first_write[u] && red_next == first_red[u];
  endfunction

  task automatic offer_uop;
    int u;
    bit ready_to_send;
    u = uop_next;
    if (uop_offered || !reset_level) begin
      return;
    end
    ready_to_send = u < uop_count && segment_of[u] <= segment_now;
    if (ready_to_send && (uop_control[u] & HOLD) != 0) begin
      ready_to_send = holds_released > hold_number[u];
    end
    if (ready_to_send && (uop_control[u] & DRAIN) != 0) begin
      ready_to_send = drained_before(u) && drained_cycles >= IDLE_CYCLES;
    end
    if (ready_to_send && !chance(gap_percent)) begin
      uop_valid <= 1'b1;
      uop_data <= uop_word[u];
      uop_offered = 1'b1;
    end else begin
      uop_valid <= 1'b0;
    end
  endtask

  task automatic offer_operand;
    int owner;
    int gap;
    if (operand_offered || !reset_level) begin
      return;
    end
    op_valid <= 1'b0;
    if (operand_next >= first_operand[uop_next]) begin
      return;
    end
    owner = operand_owner[operand_next];
    if ((uop_control[owner] & LATE_OPERANDS) != 0 && cycle < uop_sent_cycle[owner] + late_cycles) begin
      return;
    end
    gap = int'((uop_control[owner] & LAST_BEAT_GAP) >> LAST_BEAT_GAP_SHIFT);
    if (gap != 0 && operand_next == first_operand[owner + 1] - 1 && operand_next > 0
        && cycle < operand_cycle[operand_next - 1] + gap) begin
      return;
    end
    if (!chance(gap_percent)) begin
      op_valid <= 1'b1;
      op_data <= operand_beat(data_seed, operand_next);
      operand_offered = 1'b1;
    end
  endtask

  task automatic offer_index;
    int owner;
    int record;
    int delay;
    if (index_offered || !reset_level) begin
      return;
    end
    ix_valid <= 1'b0;
    if (index_next >= first_index[uop_next]) begin
      return;
    end
    owner = index_owner[index_next];
    if ((uop_control[owner] & LATE_INDICES) != 0 && cycle < uop_sent_cycle[owner] + late_cycles) begin
      return;
    end
    // A beat offered here is taken at the next edge, which counts as the next cycle.
    delay = int'((uop_pace[owner] & LAST_INDEX_DELAY) >> LAST_INDEX_DELAY_SHIFT);
    if (delay != 0 && index_next == first_index[owner + 1] - 1 && first_operand[owner + 1] > first_operand[owner]
        && (operand_next < first_operand[owner + 1]
            || cycle + 1 < operand_cycle[first_operand[owner + 1] - 1] + delay)) begin
      return;
    end
    if (!chance(gap_percent)) begin
      record = index_base + INDEX_WORDS * index_next;
      for (int k = 0; k < 12; k++) begin
        ix_index[32*k +: 32] <= vectors[record + k];
      end
      ix_mask <= vectors[record + 12];
      ix_valid <= 1'b1;
      index_offered = 1'b1;
    end
  endtask

  task automatic update_idle;
    bit quiet;
    quiet = !uop_offered && drained_before(uop_next) && reset_level && reset_cycles_left == 0;
    idle_cycles = quiet && !(uop_valid && uop_ready) ? idle_cycles + 1 : 0;
    drained_cycles = drained_before(uop_next) ? drained_cycles + 1 : 0;
    clk_idle = idle_cycles >= IDLE_CYCLES;
    stream_done = uop_next == uop_count && drained_before(uop_count) && reset_level;

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    end
    if (!clk_idle && cycle - last_progress > STALL_LIMIT) begin
      if (!failed) begin
        $display("bench: next micro-op %0d, next operand beat %0d of %s, next index beat %0d, next write of %s",
                 uop_next, operand_next, uop_name(operand_next < operand_count ? operand_owner[operand_next] : -1),
                 index_next, uop_name(write_owner(write_next)));
      end
      fail($sformatf("watchdog: no transfer or result for %0d cycles", STALL_LIMIT));
    end
  endtask

  // A STATUS read is performed in some clk cycle between the request and the acknowledge, so
  // its expected value is known only when every one of those cycles agrees.
  task automatic watch_status;
    bit steady;
    bit owed;
    if (!status_window) begin
      return;
    end
    steady = rst_n && high_edges > 3 && reset_cycles_left == 0 && clk_reset_request == 0;
    owed = operand_next < first_operand[uop_next] || index_next < first_index[uop_next];
    status_owed = status_owed && steady && owed;
    status_quiet = status_quiet && steady && clk_idle;
  endtask

  // REGISTER-PORT DOMAIN
  // Both resets rise as early as a power-up allows, rst_n after four clk cycles and rp_rst_n
  // after five rp_clk cycles, so the clk side runs for about 14 ns while the register port is
  // still in reset. No micro-op completes before the bench has sent it.
  initial begin
    logic [31:0] count;
    repeat (5) @(negedge rp_clk);
    rp_rst_n = 1'b1;
    repeat (4) @(negedge rp_clk);
    rp_read(REG_UOP_COUNT, count);
    if (count > 32'(uop_next)) begin
      fail($sformatf("UOP_COUNT reads %h after power-up, with %0d micro-ops sent", count, uop_next));
    end

    if (test_name == "regs") begin
      register_sequence();
    end else if (test_name == "reset") begin
      clk_reset_sequence();
    end else if (test_name == "rpreset") begin
      rp_reset_sequence();
    end else begin
      background_sequence();
    end
    rp_done = 1'b1;
  end

  always @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_low_edges++;
      rp_high_edges = 0;
    end else begin
      rp_high_edges++;
      rp_low_edges = 0;
    end
    if (!rp_rst_n && rp_low_edges > 3) begin
      rp_reset_seen = 1'b1;
    end
    if ((!rp_rst_n && rp_low_edges > 3) || (rp_rst_n && rp_high_edges <= 3)) begin
      assert (!rp_ack)
      else fail(rp_rst_n ? "rp_ack high in the three rp_clk cycles after rp_rst_n rose"
                         : "rp_ack high while rp_rst_n is low");
    end else if (rp_rst_n && rp_high_edges > 3) begin
      if (rp_ack && !rp_req) begin
        fail("rp_ack high with no request pending");
      end
      if (rp_ack && rp_ack_before) begin
        fail("rp_ack high for more than one cycle");
      end
    end
    rp_ack_before = rp_ack;

    // Read data only in the acknowledge of a read
    if (rp_reset_seen && rp_rdata !== 32'd0 && !(rp_ack && !(rp_req && rp_we))) begin
      fail($sformatf("rp_rdata %h outside the acknowledge of a read (rp_ack %b, rp_req %b, rp_we %b)",
                     rp_rdata, rp_ack, rp_req, rp_we));
    end

    // A disabled sensor raises no alarm
    sensor_quiet = sensor_enabled ? 0 : sensor_quiet + 1;
    if (rp_reset_seen && sensor_quiet > 16 && ts_alarm === 1'b1) begin
      fail("ts_alarm high while the sensor is disabled");
    end
  end

  // Register-port master. It drives on the falling edge of rp_clk, holds a request until it
  // samples rp_ack on a rising edge, then drops it for a cycle.
  task automatic rp_drive(input bit write, input logic [7:0] address, input logic [31:0] data);
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
  endtask

  task automatic rp_start(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge rp_clk);
    rp_drive(write, address, data);
  endtask

  task automatic rp_wait(input string what, output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge rp_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no rp_ack within 400 rp_clk cycles for %s", what));
      end
    end while (!rp_ack);
    data = rp_rdata;
    rp_accesses++;
    @(negedge rp_clk);
    rp_req = 1'b0;
    @(negedge rp_clk);
  endtask

  task automatic rp_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    rp_start(1'b1, address, data);
    rp_wait($sformatf("a write of %h to register %h", data, address), unused);
  endtask

  task automatic rp_read(input logic [7:0] address, output logic [31:0] data);
    rp_start(1'b0, address, 32'd0);
    rp_wait($sformatf("a read of register %h", address), data);
  endtask

  task automatic rp_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    rp_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", address, what, data, expected, mask));
    end
  endtask

  task automatic release_hold;
    holds_released++;
  endtask

  task automatic wait_idle;
    wait (clk_idle);
  endtask

  task automatic clk_reset(input int cycles);
    clk_reset_request = cycles;
    wait (clk_reset_request == 0);
  endtask

  // BACKGROUND ACCESSES
  task automatic background_sequence;
    logic [31:0] data;
    logic [31:0] scratch;
    int choice;
    rp_read(REG_SCRATCH, scratch);
    while (!stream_done) begin
      choice = rp_random(6);
      case (choice)
        0: rp_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        1: begin
          scratch = mix32(scratch + 32'(seed));
          rp_write(REG_SCRATCH, scratch);
        end
        2: rp_expect(REG_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH");
        3: status_check();
        4: rp_read(REG_UOP_COUNT, data);
        default: rp_expect(8'h40 + 8'(rp_random(64)), 32'd0, 32'hFFFF_FFFF, "reserved");
      endcase
      repeat (rp_random(8)) @(posedge rp_clk);
    end
  endtask

  // STATUS IN TRAFFIC
  // A micro-op that still owes beats is in progress, and an idle unit has nothing in flight.
  task automatic status_check;
    logic [31:0] data;
    status_owed = 1'b1;
    status_quiet = 1'b1;
    status_window = 1'b1;
    rp_read(REG_STATUS, data);
    status_window = 1'b0;
    status_checks += int'(status_owed) + int'(status_quiet);
    if (status_owed && data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h while a micro-op taken before the request still owed beats", data));
    end
    if (status_quiet && data[1:0] !== 2'b00) begin
      fail($sformatf("STATUS reads %h while the unit was idle", data));
    end
    if (data[31:2] != 30'd0) begin
      fail($sformatf("STATUS reads %h, with undefined bits set", data));
    end
  endtask

  // REGISTERS AND SENSOR
  task automatic register_sequence;
    logic [31:0] data;
    logic [31:0] count;
    logic [7:0] reserved [10];
    reserved = '{8'h04, 8'h05, 8'h0F, 8'h13, 8'h14, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};

    // Reset values
    rp_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    rp_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, "SCRATCH after reset");
    rp_expect(REG_TS_CTRL, 32'd0, 32'hFFFF_FFFF, "TS_CTRL after reset");
    rp_expect(REG_TS_DATA, 32'd0, 32'hFFFF_FF00, "TS_DATA alarm with the sensor disabled");
    rp_expect(REG_UOP_COUNT, 32'd0, 32'hFFFF_FFFF, "UOP_COUNT after reset");
    rp_expect(REG_REPLAY_COUNT, 32'd0, 32'hFFFF_FFFF, "REPLAY_COUNT after reset");
    rp_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS while idle");

    // Read-write and read-only registers, reserved addresses
    foreach (reserved[k]) begin
      rp_write(reserved[k], 32'hFFFF_FFFF);
    end
    foreach (reserved[k]) begin
      rp_expect(reserved[k], 32'd0, 32'hFFFF_FFFF, "reserved address");
    end
    rp_write(REG_SCRATCH, 32'hA5A5_5A5A);
    rp_expect(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH");
    rp_write(REG_SCRATCH, 32'hFFFF_FFFF);
    rp_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
    rp_write(REG_ID, 32'd0);
    rp_write(REG_TS_DATA, 32'hFFFF_FFFF);
    rp_write(REG_STATUS, 32'hFFFF_FFFF);
    rp_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    rp_expect(REG_TS_DATA, 32'd0, 32'hFFFF_FF00, "TS_DATA after a write");
    rp_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after a write");
    rp_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH after writes elsewhere");
    rp_write(REG_SCRATCH, 32'd0);

    // Micro-op count, and a clk-side write acknowledged only after it took effect
    release_hold();
    wait (uop_next > 1);
    wait_idle();
    rp_expect(REG_UOP_COUNT, 32'd2, 32'hFFFF_FFFF, "UOP_COUNT after two LOADs");
    rp_write(REG_UOP_COUNT, 32'hFFFF_FFFE);
    release_hold();
    wait (uop_next > 2);
    wait_idle();
    rp_expect(REG_UOP_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              "UOP_COUNT written, then one micro-op sent after the acknowledge");

    // Status during a gather held up by bank conflicts, then during a slide waiting for its beats
    rp_write(REG_REPLAY_COUNT, 32'd0);
    rp_expect(REG_REPLAY_COUNT, 32'd0, 32'hFFFF_FFFF, "REPLAY_COUNT");
    release_hold();
    wait (uop_next > 3);
    repeat (8) @(posedge clk);
    rp_expect(REG_STATUS, 32'd3, 32'hFFFF_FFFF, "STATUS during a gather");
    wait_idle();
    rp_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the gather");
    release_hold();
    wait (uop_next > 4);
    repeat (8) @(posedge clk);
    rp_expect(REG_STATUS, 32'd1, 32'hFFFF_FFFF, "STATUS while a slide waits for its operand beats");
    wait_idle();
    rp_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the slide");

    // Replays: none without switch conflicts, some for a transpose
    release_hold();
    wait (uop_next > 5);
    wait_idle();
    rp_expect(REG_REPLAY_COUNT, 32'd0, 32'hFFFF_FFFF, "REPLAY_COUNT after gathers without switch conflicts");
    release_hold();
    wait (uop_next > 6);
    wait_idle();
    rp_read(REG_REPLAY_COUNT, count);
    $display("bench: a 4 x 8 transpose gather of 512 elements replayed %0d elements", count);
    if (count == 0) begin
      fail("REPLAY_COUNT stayed 0 over a transpose gather, whose elements must meet at switches");
    end
    rp_write(REG_REPLAY_COUNT, 32'h1234_5678);
    rp_expect(REG_REPLAY_COUNT, 32'h1234_5678, 32'hFFFF_FFFF, "REPLAY_COUNT");
    rp_expect(REG_UOP_COUNT, 32'd3, 32'hFFFF_FFFF, "UOP_COUNT after wrapping");
    rp_write(REG_UOP_COUNT, 32'h8765_4321);
    rp_expect(REG_UOP_COUNT, 32'h8765_4321, 32'hFFFF_FFFF, "UOP_COUNT");

    sensor_sequence();
    replay_sequence();
  endtask

  // REPLAYS OF SINGLE GATHER BEATS
  // Each beat runs alone, so REPLAY_COUNT grows by the number of switch losses that the order
  // rule gives round by round.
  task automatic replay_sequence;
    logic [31:0] previous;
    logic [31:0] current;
    rp_read(REG_REPLAY_COUNT, previous);
    for (int u = 0; u < uop_count; u++) begin
      if ((uop_control[u] & COUNT_REPLAYS) == 0) begin
        continue;
      end
      release_hold();
      wait (uop_next > u);
      wait_idle();
      rp_read(REG_REPLAY_COUNT, current);
      if (current - previous != uop_control[u] >> PARAMETER_SHIFT) begin
        fail($sformatf("%s: REPLAY_COUNT grew by %0d, expected %0d", uop_name(u), current - previous,
                       uop_control[u] >> PARAMETER_SHIFT));
      end
      previous = current;
    end
  endtask

  task automatic sensor_sequence;
    logic [31:0] data;
    int waited;
    int stable;

    rp_expect(REG_TS_DATA, 32'd0, 32'hFFFF_FF00, "TS_DATA alarm with the sensor disabled");
    sensor_enabled = 1'b1;
    rp_write(REG_TS_CTRL, 32'hFFFF_FFFF);
    rp_expect(REG_TS_CTRL, 32'h0000_01FF, 32'hFFFF_FFFF, "TS_CTRL after a write of all ones");
    rp_write(REG_TS_CTRL, 32'h0000_0120);
    rp_expect(REG_TS_CTRL, 32'h0000_0120, 32'hFFFF_FFFF, "TS_CTRL");

    waited = 0;
    stable = 0;
    while (stable < 8) begin
      @(posedge rp_clk);
      waited++;
      stable = ts_alarm === 1'b1 ? stable + 1 : 0;
      if (waited > 6000) begin
        fail("ts_alarm did not rise within 6000 rp_clk cycles with the sensor enabled and threshold 0x20");
      end
    end
    rp_read(REG_TS_DATA, data);
    $display("bench: ts_alarm rose after %0d rp_clk cycles; TS_DATA %h", waited, data);
    if (ts_alarm === 1'b1 && data[8] !== 1'b1) begin
      fail($sformatf("TS_DATA %h shows no alarm while ts_alarm has been high", data));
    end
    if (data[31:9] != 23'd0) begin
      fail($sformatf("TS_DATA %h has undefined bits set", data));
    end

    rp_write(REG_TS_CTRL, 32'h0000_0000);
    sensor_enabled = 1'b0;
    repeat (20) @(posedge rp_clk);
    rp_expect(REG_TS_DATA, 32'd0, 32'hFFFF_FF00, "TS_DATA alarm after the sensor was disabled");
    rp_expect(REG_TS_CTRL, 32'd0, 32'hFFFF_FFFF, "TS_CTRL");
  endtask

  // CLK RESETS WITH REGISTER ACCESSES
  task automatic clk_reset_sequence;
    logic [31:0] data;
    logic [31:0] count;
    int waited;

    // Reset 1: rp_clk registers keep working through a clk reset in mid-traffic, and UOP_COUNT clears
    wait (uop_next >= segment_first[1] - 2);
    repeat (rp_random(8)) @(posedge clk);
    clk_reset_request = 12;
    rp_write(REG_SCRATCH, 32'h1111_2222);
    rp_expect(REG_SCRATCH, 32'h1111_2222, 32'hFFFF_FFFF, "SCRATCH across a clk reset");
    rp_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID across a clk reset");
    wait (resets_done >= 1 && reset_level);
    wait (high_edges > 3);
    rp_read(REG_UOP_COUNT, count);
    if (count > 32'(uop_next - segment_first[1])) begin
      fail($sformatf("UOP_COUNT reads %h after a clk reset, with %0d micro-ops taken since the reset", count,
                     uop_next - segment_first[1]));
    end

    // Reset 2: a clk-register write raised during the reset is held until it ends
    wait (uop_next >= segment_first[2] - 2);
    clk_reset_request = 48;
    wait (resets_done >= 2 && low_edges > 6);
    rp_start(1'b1, REG_UOP_COUNT, 32'h0BAD_F00D);
    waited = 0;
    do begin
      @(posedge rp_clk);
      waited++;
      if (rp_ack && !reset_level) begin
        fail("a UOP_COUNT write was acknowledged while rst_n was low");
      end
      if (waited > 400) begin
        fail("no rp_ack within 400 rp_clk cycles for a UOP_COUNT write held across a clk reset");
      end
    end while (!rp_ack);
    @(negedge rp_clk);
    rp_req = 1'b0;
    @(negedge rp_clk);
    rp_expect(REG_UOP_COUNT, 32'h0BAD_F00D, 32'hFFFF_FFFF, "UOP_COUNT written during a clk reset");
    release_hold();

    // Reset 3: a clk-register write in the first rp_clk cycle after rst_n rises
    wait (uop_next >= segment_first[3] - 2);
    clk_reset_request = 16;
    wait (resets_done >= 3 && !reset_level);
    wait (reset_level);
    rp_write(REG_REPLAY_COUNT, 32'h4000_0000);
    rp_read(REG_REPLAY_COUNT, data);
    if (data < 32'h4000_0000 || data > 32'h4000_4000) begin
      fail($sformatf("REPLAY_COUNT reads %h after a write of 40000000 in the first cycle after a clk reset", data));
    end

    // Reset 4: a clk-register write pending when rst_n falls; it completes, and the reset may clear it
    wait (uop_next >= segment_first[4] - 2);
    rp_start(1'b1, REG_UOP_COUNT, 32'h5555_0000);
    @(posedge clk);
    clk_reset_request = 16;
    rp_wait("a UOP_COUNT write pending when rst_n fell", data);
    wait (resets_done >= 4 && reset_level && high_edges > 3);
    rp_read(REG_UOP_COUNT, count);
    $display("bench: a UOP_COUNT write pending at a clk reset reads back %h", count);
    if (count != 32'h5555_0000 && count != 32'd0) begin
      fail($sformatf("UOP_COUNT reads %h after a write pending at a clk reset; expected 55550000 or 0", count));
    end
    release_hold();
    wait (stream_done);
    wait_idle();
    rp_expect(REG_UOP_COUNT, count + 32'(uop_count - segment_first[4]), 32'hFFFF_FFFF,
              "UOP_COUNT after the last segment");
  endtask

  // REGISTER-PORT RESETS UNDER CLK TRAFFIC
  task automatic rp_reset_pulse(input int cycles);
    @(negedge rp_clk);
    rp_rst_n = 1'b0;
    rp_req = 1'b0;
    repeat (cycles) @(negedge rp_clk);
    rp_rst_n = 1'b1;
  endtask

  task automatic rp_reset_sequence;
    logic [31:0] data;
    int sent;

    wait (uop_next >= 8);
    rp_write(REG_SCRATCH, 32'h7777_8888);
    rp_write(REG_TS_CTRL, 32'h0000_01FF);
    sensor_enabled = 1'b1;

    // A clk-register write pending at the reset is lost; a read raised in the first cycle after it works
    rp_start(1'b1, REG_UOP_COUNT, 32'h2222_0000);
    @(posedge rp_clk);
    @(posedge rp_clk);
    sensor_enabled = 1'b0;
    rp_reset_pulse(6);
    rp_drive(1'b0, REG_SCRATCH, 32'd0);
    rp_wait("a SCRATCH read in the first cycle after an rp_clk reset", data);
    if (data != 32'd0) begin
      fail($sformatf("SCRATCH reads %h in the first access after an rp_clk reset, expected 0", data));
    end
    rp_expect(REG_TS_CTRL, 32'd0, 32'hFFFF_FFFF, "TS_CTRL after an rp_clk reset");
    sent = uop_next;
    rp_write(REG_UOP_COUNT, 32'h3333_0000);
    rp_read(REG_UOP_COUNT, data);
    if (data < 32'h3333_0000 || data > 32'h3333_0000 + 32'(uop_next - sent)) begin
      fail($sformatf("UOP_COUNT reads %h after a write of 33330000 following an rp_clk reset", data));
    end

    // A clk-register read pending at the reset; the next access gets its own data
    rp_write(REG_SCRATCH, 32'h1357_9BDF);
    rp_start(1'b0, REG_REPLAY_COUNT, 32'd0);
    @(posedge rp_clk);
    rp_reset_pulse(5);
    rp_drive(1'b0, REG_ID, 32'd0);
    rp_wait("an ID read in the first cycle after an rp_clk reset", data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %h in the first access after an rp_clk reset", data));
    end
    rp_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, "SCRATCH after an rp_clk reset");
    rp_write(REG_REPLAY_COUNT, 32'h0000_0100);
    rp_read(REG_REPLAY_COUNT, data);
    if (data < 32'h0000_0100 || data > 32'h0000_4100) begin
      fail($sformatf("REPLAY_COUNT reads %h after a write of 100", data));
    end

    // A request raised while rp_rst_n is low is held by the master and performed after the reset
    @(negedge rp_clk);
    rp_rst_n = 1'b0;
    repeat (2) @(negedge rp_clk);
    rp_drive(1'b1, REG_SCRATCH, 32'h2468_ACE0);
    repeat (4) @(negedge rp_clk);
    rp_rst_n = 1'b1;
    rp_wait("a SCRATCH write raised while rp_rst_n was low", data);
    rp_expect(REG_SCRATCH, 32'h2468_ACE0, 32'hFFFF_FFFF, "SCRATCH written by a request held across an rp_clk reset");

    // An idle reset, then a clk-register write in the first cycle after it
    repeat (5) @(posedge rp_clk);
    rp_reset_pulse(4);
    sent = uop_next;
    rp_drive(1'b1, REG_UOP_COUNT, 32'h4444_0000);
    rp_wait("a UOP_COUNT write in the first cycle after an rp_clk reset", data);
    rp_read(REG_UOP_COUNT, data);
    if (data < 32'h4444_0000 || data > 32'h4444_0000 + 32'(uop_next - sent)) begin
      fail($sformatf("UOP_COUNT reads %h after a write of 44440000 in the first cycle after an rp_clk reset", data));
    end
    if (stream_done) begin
      fail("the clk traffic ended before the rp_clk resets were done; the run proves less than it claims");
    end
    background_sequence();
  endtask

endmodule
