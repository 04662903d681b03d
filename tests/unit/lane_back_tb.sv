module lane_back_tb;

  localparam int WINDOW = lzp_pkg::WINDOW;
  localparam int END_QUEUE_DEPTH = lzp_pkg::END_QUEUE_DEPTH;
  localparam int FINAL_DELAY = 4;
  localparam int BACKLOG_LIMIT = 128;
  localparam int DRAIN_LIMIT = 20000;
  localparam int RESET_COUNT = 12;
  localparam int RESET_WAIT_LIMIT = 20000;
  localparam int STALL_ROUNDS = 4;
  localparam int STALL_HOLD = 60;
  localparam int QUEUE_BLOCKS = 24;
  localparam int RANDOM_POSITIONS = 200000;
  localparam int FAIL_LIMIT = 20;

  typedef struct packed {
    logic       valid;
    logic [7:0] position;
    logic       select;
    logic [5:0] length;
    logic       forced;
  } final_t;

  // clock and core reset

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // ring outputs, played by the bench

  final_t     ring_final = '0;
  logic       final_valid;
  logic [7:0] final_position;
  logic       final_select;
  logic [5:0] final_length;
  logic       final_forced;

  assign final_valid = ring_final.valid;
  assign final_position = ring_final.position;
  assign final_select = ring_final.select;
  assign final_length = ring_final.length;
  assign final_forced = ring_final.forced;

  // packer side of the candidate memory

  logic        candidate_write_enable = 1'b0;
  logic [6:0]  candidate_write_address = '0;
  logic [63:0] candidate_write_data = '0;

  // back half of a lane, wired as in lzp_lane

  logic        candidate_read_enable;
  logic [6:0]  candidate_read_address;
  logic [63:0] candidate_read_data;
  logic [7:0]  traced_end;
  logic [6:0]  mark_index;
  logic        mark_read;
  logic [6:0]  select_index;
  logic        select_read;
  logic [7:0]  emitter_position;
  logic        emitter_busy;
  logic        tok_valid;
  logic [31:0] tok_data;
  logic        tok_ready = 1'b0;

  lzp_sram_2p_128x64 u_candidate_memory (
    .clk           (clk),
    .read_enable   (candidate_read_enable),
    .read_address  (candidate_read_address),
    .read_data     (candidate_read_data),
    .write_enable  (candidate_write_enable),
    .write_address (candidate_write_address),
    .write_data    (candidate_write_data)
  );

  lzp_traceback u_traceback (
    .clk            (clk),
    .reset          (reset),
    .final_valid    (final_valid),
    .final_position (final_position),
    .final_select   (final_select),
    .final_length   (final_length),
    .final_forced   (final_forced),
    .oldest_unsent  (emitter_position),
    .mark_index     (mark_index),
    .mark_read      (mark_read),
    .select_index   (select_index),
    .select_read    (select_read),
    .traced_end     (traced_end)
  );

  lzp_token_emitter u_emitter (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (1'b0),
    .traced_end             (traced_end),
    .mark_index             (mark_index),
    .mark_read              (mark_read),
    .select_index           (select_index),
    .select_read            (select_read),
    .candidate_read_enable  (candidate_read_enable),
    .candidate_read_address (candidate_read_address),
    .candidate_read_data    (candidate_read_data),
    .tok_valid              (tok_valid),
    .tok_data               (tok_data),
    .tok_ready              (tok_ready),
    .next_position          (emitter_position),
    .busy                   (emitter_busy)
  );

  // stream since the last reset: the word of each position, the ring's output for the
  // position after it, and the tokens of the chosen parse

  logic [63:0] stream_word[$];
  final_t      stream_final[$];
  logic [31:0] expected[$];

  int failures = 0;
  int tokens_checked = 0;
  int matches_checked = 0;
  int last_flags_checked = 0;
  int longest_token = 0;
  int largest_queue = 0;
  int largest_count = 0;
  bit peak_start = 1'b0;
  int largest_backlog = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("lane_back_tb: FAIL at %0t: %s", $time, text);
    end
  endtask

  // parse generation

  function automatic logic [31:0] token_word(int start, int length, logic select);
    logic [63:0] first;
    logic        last;
    first = stream_word[start];
    last = stream_word[start + length - 1][52];
    if (length == 1) begin
      return {1'b0, last, 22'd0, first[7:0]};
    end
    return {1'b1, last, 8'd0, 6'(length), select ? first[51:36] : first[29:14]};
  endfunction

  // one window of a block: words, a parse of tokens, the survivor of every position
  function automatic void add_window(int length, int match_percent, bit no_candidates, bit block_end);
    int          start;
    int          offset;
    int          token_length;
    bit          token_select;
    int          ends[int];
    bit          end_select[int];
    int          token_starts[$];
    final_t      entry;

    start = stream_word.size();

    for (int i = 0; i < length; i++) begin
      logic [63:0] word;
      word = '0;
      if (!no_candidates) begin
        word[51:0] = {20'($urandom), $urandom};
      end
      word[7:0] = 8'($urandom);
      word[52] = block_end && i == length - 1;
      stream_word.push_back(word);
    end

    // matches of 4 to WINDOW, truncated at the window end and dropped when shorter than 4
    offset = 0;
    while (offset < length) begin
      token_length = 1;
      token_select = 1'b0;
      if (!no_candidates && $urandom_range(99) < match_percent) begin
        token_length = ($urandom_range(3) == 0) ? WINDOW : $urandom_range(WINDOW, 4);
        if (token_length > length - offset) begin
          token_length = length - offset;
        end
        if (token_length < 4) begin
          token_length = 1;
        end else begin
          token_select = 1'($urandom);
        end
      end
      ends[offset + token_length] = token_length;
      end_select[offset + token_length] = token_select;
      token_starts.push_back(offset);
      offset += token_length;
    end

    // positions off the path get any survivor the ring could give, inside the window
    for (offset = 1; offset <= length; offset++) begin
      entry = '0;
      entry.valid = 1'b1;
      entry.position = 8'(start + offset);
      entry.forced = offset == length;
      entry.length = 6'd1;
      if (ends.exists(offset)) begin
        entry.length = 6'(ends[offset]);
        entry.select = end_select[offset];
      end else if (offset >= 4 && $urandom_range(1) == 1) begin
        entry.length = 6'($urandom_range(offset, 4));
        entry.select = 1'($urandom);
      end
      stream_final.push_back(entry);
    end

    foreach (token_starts[i]) begin
      token_length = ends[(i + 1 < token_starts.size()) ? token_starts[i + 1] : length];
      expected.push_back(token_word(start + token_starts[i], token_length, end_select[token_starts[i] + token_length]));
    end
  endfunction

  function automatic void add_block(int length, int match_percent, bit no_candidates);
    int remaining;
    remaining = length;
    while (remaining > WINDOW) begin
      add_window(WINDOW, match_percent, no_candidates, 1'b0);
      remaining -= WINDOW;
    end
    add_window(remaining, match_percent, no_candidates, 1'b1);
  endfunction

  // block lengths of 1 and exactly WINDOW come often, as do short and multi-window blocks
  function automatic void add_random_blocks(int positions);
    int length;
    int match_percent;
    int target;
    target = stream_word.size() + positions;
    while (stream_word.size() < target) begin
      case ($urandom_range(9))
        0, 1: length = 1;
        2, 3: length = WINDOW;
        4: length = $urandom_range(3, 2);
        5: length = $urandom_range(WINDOW - 1, 4);
        default: length = $urandom_range(4 * WINDOW, 2);
      endcase
      case ($urandom_range(3))
        0: match_percent = 0;
        1: match_percent = 30;
        2: match_percent = 70;
        default: match_percent = 100;
      endcase
      add_block(length, match_percent, 1'b0);
    end
  endfunction

  function automatic void start_stream();
    stream_word.delete();
    stream_final.delete();
    expected.delete();
  endfunction

  // packer and ring models, driven at the falling edge

  final_t ring_pipeline[FINAL_DELAY];
  int     offered = 0;
  int     gap_percent = 0;
  int     ready_percent = 100;

  function automatic logic [7:0] backlog();
    return 8'(offered) - emitter_position;
  endfunction

  function automatic bit pipeline_empty();
    foreach (ring_pipeline[i]) begin
      if (ring_pipeline[i].valid) begin
        return 1'b0;
      end
    end
    return !ring_final.valid;
  endfunction

  // the packer takes a word only while it is fewer than BACKLOG_LIMIT positions ahead of the
  // emitter's next read, and the ring gives that position's successor FINAL_DELAY cycles later
  task automatic step();
    final_t entry;
    @(negedge clk);
    entry = '0;
    candidate_write_enable = 1'b0;
    if (!reset && offered < stream_word.size() && int'(backlog()) < BACKLOG_LIMIT
        && $urandom_range(99) >= gap_percent) begin
      candidate_write_enable = 1'b1;
      candidate_write_address = 7'(offered);
      candidate_write_data = stream_word[offered];
      entry = stream_final[offered];
      offered++;
      if (int'(backlog()) > largest_backlog) begin
        largest_backlog = int'(backlog());
      end
    end
    ring_final = ring_pipeline[FINAL_DELAY - 1];
    for (int i = FINAL_DELAY - 1; i > 0; i--) begin
      ring_pipeline[i] = ring_pipeline[i - 1];
    end
    ring_pipeline[0] = entry;
    tok_ready = $urandom_range(99) < ready_percent;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    reset = 1'b1;
    candidate_write_enable = 1'b0;
    ring_final = '0;
    foreach (ring_pipeline[i]) begin
      ring_pipeline[i] = '0;
    end
    offered = 0;
    start_stream();
    repeat (cycles) begin
      @(negedge clk);
    end
    reset = 1'b0;
  endtask

  // run until every token of the stream is taken, then check that the lane is idle
  task automatic drain(string name);
    int cycles;
    cycles = 0;
    while (offered < stream_word.size() || expected.size() != 0 || !pipeline_empty()) begin
      step();
      cycles++;
      if (cycles > DRAIN_LIMIT) begin
        fail($sformatf("%s: %0d tokens still expected after %0d cycles", name, expected.size(), cycles));
        return;
      end
    end
    repeat (8) begin
      step();
    end
    if (emitter_busy || emitter_position != 8'(stream_word.size()) || traced_end != 8'(stream_word.size())
        || u_traceback.tracing || u_traceback.queue_count != 0) begin
      fail($sformatf("%s: not idle at the end, next position %0d, traced end %0d, stream %0d", name,
                     emitter_position, traced_end, stream_word.size()));
    end
  endtask

  // token check

  always @(posedge clk) begin
    if (!reset && tok_valid && tok_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("token %08h with none expected", tok_data));
      end else begin
        if (tok_data != expected[0]) begin
          fail($sformatf("token %0d is %08h, expected %08h", tokens_checked, tok_data, expected[0]));
        end
        if (expected[0][31]) begin
          matches_checked++;
          if (int'(expected[0][21:16]) > longest_token) begin
            longest_token = int'(expected[0][21:16]);
          end
        end
        if (expected[0][30]) begin
          last_flags_checked++;
        end
        void'(expected.pop_front());
        tokens_checked++;
      end
    end
  end

  // queue occupancy counts the end written in the current cycle, as the traceback's own
  // overflow check does, because in the bound case it lands in the cycle the oldest end leaves

  // the emitter proof assumes that no token spans more than WINDOW positions
  logic [5:0] token_span;
  logic       next_start;

  assign next_start = mark_read | (emitter_position + 8'd1 == traced_end);

  always @(posedge clk) begin
    if (reset) begin
      token_span <= '0;
    end else begin
      if (int'(u_traceback.queue_count) > largest_count) begin
        largest_count = int'(u_traceback.queue_count);
      end
      if (int'(u_traceback.queue_count) + int'(u_traceback.queue_push) > largest_queue) begin
        largest_queue = int'(u_traceback.queue_count) + int'(u_traceback.queue_push);
        peak_start = u_traceback.start;
      end
      if (candidate_read_enable) begin
        if (!next_start && token_span == 6'(WINDOW - 1)) begin
          fail($sformatf("token at position %0d spans more than %0d positions", emitter_position, WINDOW));
        end
        token_span <= next_start ? '0 : token_span + 6'd1;
      end
    end
  end

  // cases

  task automatic queue_bound();
    core_reset(3);
    add_block(WINDOW, 0, 1'b1);
    repeat (QUEUE_BLOCKS) begin
      add_block(1, 0, 1'b1);
    end
    drain("queue_bound");
    $display("lane_back_tb: largest queue occupancy %0d of %0d entries, largest queue_count %0d, oldest end %s at the peak",
             largest_queue, END_QUEUE_DEPTH, largest_count, peak_start ? "taken" : "kept");
    if (largest_queue != END_QUEUE_DEPTH) begin
      fail($sformatf("queue_bound: largest queue occupancy %0d, the bound is %0d", largest_queue, END_QUEUE_DEPTH));
    end
  endtask

  // reset while the emitter is inside a match and a trace runs with ends waiting
  task automatic reset_in_match();
    int warm;
    int cycles;
    int stream_tokens;
    bit hit;
    for (int round = 0; round < RESET_COUNT; round++) begin
      core_reset($urandom_range(3, 1));
      add_random_blocks(2000);
      gap_percent = $urandom_range(20);
      ready_percent = $urandom_range(90, 40);
      stream_tokens = tokens_checked;
      warm = $urandom_range(300, 40);
      hit = 1'b0;
      for (cycles = 0; cycles < RESET_WAIT_LIMIT && !hit; cycles++) begin
        step();
        hit = cycles > warm && u_emitter.token_open && u_traceback.tracing && u_traceback.queue_count != 0;
      end
      if (!hit) begin
        fail($sformatf("reset_in_match: round %0d found no match walked during a trace with ends waiting", round));
      end else if (tokens_checked == stream_tokens) begin
        fail($sformatf("reset_in_match: round %0d took no token before its reset", round));
      end else begin
        $display("lane_back_tb: reset %0d after %0d cycles and %0d tokens, %0d ends waiting", round, cycles,
                 tokens_checked - stream_tokens, u_traceback.queue_count);
      end
    end
    core_reset($urandom_range(3, 1));
    add_random_blocks(2000);
    gap_percent = 5;
    ready_percent = 70;
    drain("reset_in_match");
  endtask

  // tok_ready low until the packer stops at the backlog limit and the traceback is idle
  task automatic full_stall();
    int cycles;
    core_reset(3);
    add_random_blocks(4000);
    gap_percent = 0;
    for (int round = 0; round < STALL_ROUNDS; round++) begin
      ready_percent = 0;
      cycles = 0;
      while (int'(backlog()) < BACKLOG_LIMIT || !pipeline_empty() || u_traceback.tracing
             || u_traceback.queue_count != 0) begin
        step();
        cycles++;
        if (cycles > DRAIN_LIMIT) begin
          fail($sformatf("full_stall: round %0d never reached the stall point", round));
          return;
        end
      end
      repeat (STALL_HOLD) begin
        step();
      end
      if (int'(backlog()) != BACKLOG_LIMIT || tok_valid !== 1'b1) begin
        fail($sformatf("full_stall: round %0d left the stall point, backlog %0d", round, backlog()));
      end
      $display("lane_back_tb: stall %0d at position %0d with backlog %0d after %0d cycles", round, offered,
               backlog(), cycles);
      ready_percent = 100;
      repeat ($urandom_range(200, 20)) begin
        step();
      end
    end
    ready_percent = 100;
    drain("full_stall");
  endtask

  task automatic random_parses();
    core_reset(3);
    add_random_blocks(RANDOM_POSITIONS);
    while (offered < stream_word.size()) begin
      gap_percent = ($urandom_range(3) == 0) ? $urandom_range(60) : 0;
      case ($urandom_range(4))
        0: ready_percent = 100;
        1: ready_percent = 0;
        default: ready_percent = $urandom_range(100);
      endcase
      repeat ($urandom_range(400, 10)) begin
        step();
      end
    end
    gap_percent = 0;
    ready_percent = 50;
    drain("random");
  endtask

  initial begin
    string       name;
    int unsigned seed;

    if (!$value$plusargs("case=%s", name)) begin
      name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    case (name)
      "queue_bound": queue_bound();
      "reset_in_match": reset_in_match();
      "full_stall": full_stall();
      "random": random_parses();
      default: fail($sformatf("unknown case %s", name));
    endcase

    $display("lane_back_tb: %0d tokens checked (%0d matches, longest %0d, %0d last of block), largest queue %0d, largest backlog %0d",
             tokens_checked, matches_checked, longest_token, last_flags_checked, largest_queue, largest_backlog);
    if (failures != 0 || tokens_checked == 0) begin
      $fatal(1, "lane_back_tb: case %s seed %0d FAIL, %0d failures", name, seed, failures);
    end
    $display("lane_back_tb: case %s seed %0d PASS", name, seed);
    $finish;
  end

endmodule
