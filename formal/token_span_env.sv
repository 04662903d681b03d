module token_span_env
  import lzp_pkg::*;
#(
  parameter int PLACE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        final_valid,
  input  logic [7:0]  final_position,
  input  logic        final_select,
  input  logic [5:0]  final_length,
  input  logic        final_forced,
  input  logic [63:0] candidate_read_data,
  input  logic        tok_ready
);

  localparam int POINTER_BITS = $clog2(END_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(END_QUEUE_DEPTH + 1);

  // back half of a lane, wired as in lzp_lane
  logic [7:0]  traced_end;
  logic [6:0]  mark_index;
  logic        mark_read;
  logic [6:0]  select_index;
  logic        select_read;
  logic [7:0]  emitter_position;
  logic        candidate_read_enable;
  logic [6:0]  candidate_read_address;
  logic        tok_valid;
  logic [31:0] tok_data;
  logic        emitter_busy;

  lzp_traceback traceback (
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

  lzp_token_emitter emitter (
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

  // start in reset, from any power-up state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // ring head as seen at the traceback's inputs
  logic [7:0] newest_final;
  logic [7:0] newest_forced;
  logic [7:0] window_fill;
  logic [7:0] open_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_final <= '0;
      newest_forced <= '0;
    end else if (final_valid) begin
      newest_final <= final_position;
      if (final_forced) begin
        newest_forced <= final_position;
      end
    end
  end

  assign window_fill = final_position - newest_forced;
  assign open_fill = newest_final - newest_forced;

  // cost ring guarantees, as in queue_bound_env
  always_comb begin
    if (started && !reset && final_valid) begin
      assume (final_position == newest_final + 8'd1);
      assume (final_length != '0);
      assume (8'(final_length) <= window_fill);
`ifdef LONG_WINDOW
      if (window_fill == 8'(WINDOW + 1)) begin
`else
      if (window_fill == 8'(WINDOW)) begin
`endif
        assume (final_forced);
      end
    end
  end

`ifdef LONG_WINDOW
  // windows of WINDOW + 1 positions, each one match, taken every cycle
  always_comb begin
    if (started && !reset) begin
      assume (final_valid);
      assume (8'(final_length) == window_fill);
      assume (final_forced == (window_fill == 8'(WINDOW + 1)));
      assume (tok_ready);
    end
  end
`endif

`ifdef EMITTER
  // packer stall rule. A word is taken only while its position is fewer than 128 beyond the
  // emitter's next read, and the position after it is the one that becomes final.
  always_comb begin
    if (started && !reset && final_valid) begin
      assume (final_position - emitter_position <= 8'd128);
    end
  end

  // emitter port bound, the assumption of emitter_miter under ENVIRONMENT
  logic [5:0] token_span;
  logic       next_start;

  assign next_start = mark_read | (emitter_position + 8'd1 == traced_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      token_span <= '0;
    end else if (candidate_read_enable) begin
      token_span <= next_start ? '0 : token_span + 6'd1;
    end
  end

`ifndef TASK_MARKS
  always_comb begin
    if (started && !reset && candidate_read_enable && token_span == 6'(WINDOW - 1)) begin
      token_start: assert (next_start);
    end
  end
`endif
`endif

  // traceback state
  logic                            tracing;
  logic [5:0]                      cursor;
  logic [7:0]                      window_start;
  logic [7:0]                      window_end;
  logic [POINTER_BITS-1:0]         queue_read;
  logic [POINTER_BITS-1:0]         queue_write;
  logic [COUNT_BITS-1:0]           queue_count;
  logic [END_QUEUE_DEPTH-1:0][5:0] end_queue;
  logic [63:0][5:0]                survivor_source;
  logic [127:0]                    token_mark;

  assign tracing = traceback.tracing;
  assign cursor = traceback.cursor;
  assign window_start = traceback.window_start;
  assign window_end = traceback.window_end;
  assign queue_read = traceback.queue_read;
  assign queue_write = traceback.queue_write;
  assign queue_count = traceback.queue_count;
  assign end_queue = traceback.end_queue;
  assign survivor_source = traceback.survivor_source;
  assign token_mark = traceback.token_mark;

  // waiting windows in queue order, oldest first, by end position
  logic [END_QUEUE_DEPTH-1:0][7:0] waiting_end;
  logic [COUNT_BITS-1:0]           push_place;

  assign push_place = traceback.start ? queue_count - 1'b1 : queue_count;

  always_ff @(posedge clk) begin
    if (traceback.start) begin
      for (int place = 0; place < END_QUEUE_DEPTH - 1; place++) begin
        waiting_end[place] <= waiting_end[place + 1];
      end
    end
    if (traceback.queue_push) begin
      waiting_end[push_place] <= final_position;
    end
  end

  logic [END_QUEUE_DEPTH-1:0]                   occupied;
  logic [END_QUEUE_DEPTH-1:0][7:0]              previous_end;
  logic [END_QUEUE_DEPTH-1:0][7:0]              waiting_length;
  logic [END_QUEUE_DEPTH-1:0][7:0]              behind;
  logic [END_QUEUE_DEPTH-1:0][POINTER_BITS-1:0] ring_slot;
  logic [7:0]                                   queue_span;
  logic [POINTER_BITS:0]                        write_expected;

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : queue_order
    logic [POINTER_BITS:0] slot;

    assign occupied[place] = COUNT_BITS'(place) < queue_count;
    assign previous_end[place] = (place == 0) ? window_end : waiting_end[(place + END_QUEUE_DEPTH - 1) % END_QUEUE_DEPTH];
    assign waiting_length[place] = waiting_end[place] - previous_end[place];
    assign behind[place] = newest_forced - waiting_end[place];
    assign slot = {1'b0, queue_read} + (POINTER_BITS + 1)'(place);
    assign ring_slot[place] = POINTER_BITS'((slot >= (POINTER_BITS + 1)'(END_QUEUE_DEPTH)) ?
        slot - (POINTER_BITS + 1)'(END_QUEUE_DEPTH) : slot);
  end

  assign queue_span = newest_forced - window_end;
  assign write_expected = {1'b0, queue_read} + (POINTER_BITS + 1)'(queue_count);

  // half cycles of tracing owed: the rest of the current trace, or one cycle to start a waiting
  // window while idle, a position and a window start for every waiting window, and the open
  // window rounded up to whole cycles
  logic [7:0] trace_span;
  logic [5:0] trace_left;
  logic [7:0] trace_work;
  logic [8:0] half_work;

  assign trace_span = window_end - window_start;
  assign trace_left = cursor - window_start[5:0];
  assign trace_work = tracing ? 8'((trace_left + 6'd1) >> 1) : 8'(queue_count != '0);
  assign half_work = {trace_work, 1'b0} + 9'(queue_span) + 9'(queue_count) + 9'(((open_fill + 8'd1) >> 1) << 1);

  // survivor entries of positions after window_start that are final
  logic [63:0] live;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      if (traceback.start || traceback.finishing) begin
        for (int index = 0; index < 64; index++) begin
          if (6'(index - window_start[5:0]) != '0 && 8'(6'(index - window_start[5:0])) <= trace_span) begin
            live[index] <= 1'b0;
          end
        end
      end
      if (final_valid) begin
        live[final_position[5:0]] <= 1'b1;
      end
    end
  end

  // end of the traced windows
  logic       token_window_done;
  logic [7:0] token_window_start;
  logic [7:0] token_window_end;
  logic [7:0] done_span;

  assign token_window_done = traceback.token_window_done;
  assign token_window_start = traceback.token_window_start;
  assign token_window_end = traceback.token_window_end;
  assign done_span = token_window_end - token_window_start;

  // queue and trace
  logic [9:0] queue_facts;
  logic [1:0] work_facts;
  logic [3:0] traced_facts;

  always_comb begin
    queue_facts = '1;
    work_facts = '1;
    traced_facts = '1;
    if (started) begin
      queue_facts[0] = queue_read < POINTER_BITS'(END_QUEUE_DEPTH);
      queue_facts[1] = queue_write < POINTER_BITS'(END_QUEUE_DEPTH);
      queue_facts[2] = {1'b0, queue_write} == ((write_expected >= (POINTER_BITS + 1)'(END_QUEUE_DEPTH)) ?
          write_expected - (POINTER_BITS + 1)'(END_QUEUE_DEPTH) : write_expected);
      queue_facts[3] = queue_count <= COUNT_BITS'(END_QUEUE_DEPTH - 1);
      queue_facts[4] = open_fill < 8'(WINDOW);
      queue_facts[5] = !tracing || (trace_span != '0 && trace_span <= 8'(WINDOW));
      queue_facts[6] = !tracing || (trace_left != '0 && 8'(trace_left) <= trace_span);
      queue_facts[7] = tracing || (window_start == window_end && queue_count <= COUNT_BITS'(1));
      queue_facts[8] = queue_count != '0 || queue_span == '0;
      queue_facts[9] = 8'(queue_count) <= queue_span;

      work_facts[0] = half_work <= 9'(WINDOW + 3);
      work_facts[1] = newest_final - window_start <= 8'(2 * WINDOW + 1);

      traced_facts[0] = newest_final - traced_end <= 8'(3 * WINDOW);
      traced_facts[1] = token_window_done ? traced_end == token_window_start && token_window_end == window_start :
          traced_end == window_start;
      traced_facts[2] = !token_window_done || (done_span != '0 && done_span <= 8'(WINDOW));
      traced_facts[3] = !token_window_done ||
          (traceback.first_token_valid && traceback.first_token_start == token_window_start[5:0]) ||
          (traceback.second_token_valid && traceback.second_token_start == token_window_start[5:0]);
    end
  end

  // each waiting window holds 1 to WINDOW positions and lies in its ring slot, the newest ends at
  // newest_forced, and the windows follow window_end in order, at least one position apart
  logic [END_QUEUE_DEPTH-1:0] length_facts;
  logic [END_QUEUE_DEPTH-1:0] behind_facts;
  logic [END_QUEUE_DEPTH-1:0] slot_facts;
  logic [END_QUEUE_DEPTH-1:0][END_QUEUE_DEPTH-1:0] pair_facts;

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : place_lemma
    logic [COUNT_BITS-1:0] later;

    assign later = queue_count - COUNT_BITS'(place + 1);

    assign length_facts[place] = !started || !occupied[place] ||
        (waiting_length[place] != '0 && waiting_length[place] <= 8'(WINDOW) &&
        (later != '0 || waiting_end[place] == newest_forced));
    assign behind_facts[place] = !started || !occupied[place] ||
        (behind[place] >= 8'(later) && 9'(behind[place]) + 9'(place + 1) <= 9'(queue_span));
    assign slot_facts[place] = !started || !occupied[place] ||
        end_queue[ring_slot[place]] == waiting_end[place][5:0];

    for (genvar earlier = 0; earlier < END_QUEUE_DEPTH; earlier++) begin : pair
      if (earlier < place) begin : ordered
        logic [7:0] apart;

        assign apart = waiting_end[place] - waiting_end[earlier];
        assign pair_facts[place][earlier] = !started || !occupied[place] ||
            (apart >= 8'(place - earlier) && apart <= 8'(3 * WINDOW));
      end else begin : unordered
        assign pair_facts[place][earlier] = 1'b1;
      end
    end
  end

  // survivor entries after window_start are live, and every one still to be traced steps back
  // by at least one position and no further than the start of its window, whether in the
  // trace, waiting or open
  logic [63:0]                      live_facts;
  logic [63:0]                      trace_steps;
  logic [63:0]                      open_steps;
  logic [END_QUEUE_DEPTH-1:0][63:0] queued_steps;
  logic [END_QUEUE_DEPTH-1:0]       place_steps;

  for (genvar index = 0; index < 64; index++) begin : survivor_lemma
    logic [5:0] step;
    logic [5:0] trace_place;
    logic [5:0] open_place;

    assign step = 6'(index) - survivor_source[index];
    assign trace_place = 6'(index) - window_start[5:0];
    assign open_place = 6'(index) - newest_forced[5:0];

    assign live_facts[index] = !started ||
        live[index] == (trace_place != '0 && 8'(trace_place) <= newest_final - window_start);
    assign trace_steps[index] = !(started && tracing && trace_place != '0 && trace_place <= trace_left) ||
        (live[index] && step != '0 && step <= trace_place);
    assign open_steps[index] = !(started && open_place != '0 && 8'(open_place) <= open_fill) ||
        (live[index] && step != '0 && step <= open_place);

    for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : queued
      logic [5:0] length;
      logic [5:0] waiting_place;
      logic       held;

      assign length = waiting_length[place][5:0];
      assign waiting_place = 6'(index) - previous_end[place][5:0];
      assign held = !(started && occupied[place] && waiting_place != '0 && waiting_place <= length) ||
          (live[index] && step != '0 && step <= waiting_place);

      assign queued_steps[place][index] = held;
    end
  end

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : place_steps_all
    assign place_steps[place] = &queued_steps[place];
  end

`ifdef TRACE_LEMMAS
  // lemma groups, the last two hold the places that a per-place task does not prove
  localparam int GROUPS = 13;
  localparam int QUEUE = 0;
  localparam int LENGTH = 1;
  localparam int BEHIND = 2;
  localparam int SLOT = 3;
  localparam int PAIR = 4;
  localparam int WORK = 5;
  localparam int LIVE = 6;
  localparam int TRACE = 7;
  localparam int OPEN = 8;
  localparam int STEPS = 9;
  localparam int TRACED = 10;
  localparam int NEXT_STEPS = 11;
  localparam int OTHER_BEHIND = 12;

  // each task proves its groups and takes those it holds from earlier cycles, the composition
  // takes them in every cycle. Proving a group of fifteen places at once is far slower than
  // fifteen tasks of one place each.
  localparam logic [END_QUEUE_DEPTH-1:0] ONE_PLACE = END_QUEUE_DEPTH'(1) << PLACE;

`ifdef TASK_QUEUE
  localparam logic [GROUPS-1:0] PROVE = 1 << QUEUE;
  localparam logic [GROUPS-1:0] HOLD = (1 << LENGTH) | (1 << BEHIND) | (1 << SLOT) | (1 << WORK) | (1 << TRACE);
`elsif TASK_LENGTH
  localparam logic [GROUPS-1:0] PROVE = 1 << LENGTH;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << BEHIND) | (1 << SLOT) | (1 << PAIR) | (1 << WORK);
`elsif TASK_BEHIND
  localparam logic [GROUPS-1:0] PROVE = 1 << BEHIND;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << LENGTH) | (1 << SLOT) | (1 << PAIR) | (1 << WORK) |
      (1 << OTHER_BEHIND);
`elsif TASK_SLOT
  localparam logic [GROUPS-1:0] PROVE = 1 << SLOT;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << LENGTH);
`elsif TASK_PAIR
  localparam logic [GROUPS-1:0] PROVE = 1 << PAIR;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << LENGTH) | (1 << BEHIND) | (1 << SLOT) | (1 << WORK);
`elsif TASK_WORK
  localparam logic [GROUPS-1:0] PROVE = 1 << WORK;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << LENGTH) | (1 << BEHIND) | (1 << SLOT) | (1 << TRACE);
`elsif TASK_LIVE
  localparam logic [GROUPS-1:0] PROVE = 1 << LIVE;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << WORK);
`elsif TASK_TRACE
  localparam logic [GROUPS-1:0] PROVE = 1 << TRACE;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << LENGTH) | (1 << SLOT) | (1 << WORK) | (1 << LIVE) |
      (1 << NEXT_STEPS);
`elsif TASK_OPEN
  localparam logic [GROUPS-1:0] PROVE = 1 << OPEN;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << WORK) | (1 << LIVE);
`elsif TASK_STEPS
  localparam logic [GROUPS-1:0] PROVE = 1 << STEPS;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << LENGTH) | (1 << BEHIND) | (1 << SLOT) | (1 << PAIR) |
      (1 << WORK) | (1 << LIVE) | (1 << OPEN) | (1 << NEXT_STEPS) | (1 << OTHER_BEHIND);
`elsif TASK_TRACED
  localparam logic [GROUPS-1:0] PROVE = 1 << TRACED;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << WORK) | (1 << TRACE);
`else
  localparam logic [GROUPS-1:0] PROVE = '0;
  localparam logic [GROUPS-1:0] HOLD = (1 << QUEUE) | (1 << WORK) | (1 << TRACED);
`endif

`ifdef TASK_TRACE
  localparam logic [END_QUEUE_DEPTH-1:0] NEAR = 1;
`else
  localparam logic [END_QUEUE_DEPTH-1:0] NEAR = ONE_PLACE << 1;
`endif

`ifdef TASK_BEHIND
  localparam logic [END_QUEUE_DEPTH-1:0] PLACES = ONE_PLACE;
`elsif TASK_STEPS
  localparam logic [END_QUEUE_DEPTH-1:0] PLACES = ONE_PLACE;
`else
  localparam logic [END_QUEUE_DEPTH-1:0] PLACES = '1;
`endif

  logic [GROUPS-1:0] group_held;

  assign group_held[QUEUE] = &queue_facts;
  assign group_held[LENGTH] = &length_facts;
  assign group_held[BEHIND] = &(behind_facts | ~PLACES);
  assign group_held[SLOT] = &slot_facts;
  assign group_held[PAIR] = &pair_facts;
  assign group_held[WORK] = &work_facts;
  assign group_held[LIVE] = &live_facts;
  assign group_held[TRACE] = &trace_steps;
  assign group_held[OPEN] = &open_steps;
  assign group_held[STEPS] = &(place_steps | ~PLACES);
  assign group_held[TRACED] = &traced_facts;
  assign group_held[NEXT_STEPS] = &(place_steps | ~NEAR);
  assign group_held[OTHER_BEHIND] = &(behind_facts | PLACES);

  for (genvar group = 0; group < GROUPS; group++) begin : group_check
    if (PROVE[group]) begin : proved
      always_comb begin
        assert (group_held[group]);
      end
    end
  end

`ifdef TRACE_HELD
  always_comb begin
    assume (&(group_held | ~HOLD));
  end
`else
  logic trace_broken = 1'b0;

  always_ff @(posedge clk) begin
    if (!(&(group_held | PROVE | ~HOLD))) begin
      trace_broken <= 1'b1;
    end
  end

  always_comb begin
    assume (!trace_broken);
  end
`endif
`endif

`ifdef EMITTER_LEMMAS
  // positions the emitter has still to read lie between its next read and the newest final
  // position, and every one of them before the traced end has a start within WINDOW positions
  logic [7:0]   final_backlog;
  logic [7:0]   traced_backlog;
  logic [2:0]   backlog_facts;
  logic [127:0] mark_facts;
  logic [WINDOW:1] open_end;
  logic         open_fact;

  assign final_backlog = newest_final - emitter_position;
  assign traced_backlog = traced_end - emitter_position;

  always_comb begin
    backlog_facts = '1;
    if (started) begin
      backlog_facts[0] = final_backlog <= 8'd128 && traced_backlog <= final_backlog;
      backlog_facts[1] = token_span <= 6'(WINDOW - 1);
      backlog_facts[2] = traced_backlog != '0 || token_span == '0;
    end
  end

  // marks seen from the next read, place k holds the mark of position emitter_position + k
  logic [127:0] ahead_mark;

  for (genvar place = 0; place < 128; place++) begin : ahead_view
    assign ahead_mark[place] = token_mark[emitter_position[6:0] + 7'(place)];
  end

  for (genvar place = 1; place < 128; place++) begin : mark_lemma
    logic [WINDOW:1] reach;

    for (genvar distance = 1; distance <= WINDOW; distance++) begin : ahead
      if (place + distance < 128) begin : near_end
        assign reach[distance] = (8'(place + distance) < traced_backlog && ahead_mark[place + distance]) ||
            8'(place + distance) == traced_backlog;
      end else begin : far_end
        assign reach[distance] = 8'(place + distance) == traced_backlog;
      end
    end

    assign mark_facts[place] = !started || 8'(place) >= traced_backlog || |reach;
  end

  assign mark_facts[0] = 1'b1;

  // the open token ends within WINDOW positions of its start
  for (genvar distance = 1; distance <= WINDOW; distance++) begin : open_token
    assign open_end[distance] = 6'(distance) <= 6'(WINDOW) - token_span &&
        ((8'(distance) < traced_backlog && ahead_mark[distance]) || 8'(distance) == traced_backlog);
  end

  assign open_fact = !started || traced_backlog == '0 || |open_end;

  // the marks are proved eight places at a time, with the place after them and the port bound
  localparam int FIRST_MARK = 8 * PLACE;
  localparam logic [127:0] MARK_GROUP = 128'hFF << FIRST_MARK;

`ifdef TASK_MARKS
  always_comb begin
    assert (&(mark_facts | ~MARK_GROUP));
  end

  logic emitter_broken = 1'b0;

  always_ff @(posedge clk) begin
    if (!(&backlog_facts) || (FIRST_MARK + 8 < 128 && !mark_facts[(FIRST_MARK + 8) % 128])) begin
      emitter_broken <= 1'b1;
    end
  end
`else
  always_comb begin
    assert (&backlog_facts);
    assert (open_fact);
  end

  // only the marks after the next read are needed, where the next token starts
  logic emitter_broken = 1'b0;

  always_ff @(posedge clk) begin
    if (!mark_facts[1]) begin
      emitter_broken <= 1'b1;
    end
  end
`endif

  always_comb begin
    assume (!emitter_broken);
  end
`endif

endmodule
