module queue_bound_env
  import lzp_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       final_valid,
  input  logic [7:0] final_position,
  input  logic       final_select,
  input  logic [5:0] final_length,
  input  logic       final_forced,
  input  logic [7:0] oldest_unsent,
  input  logic [6:0] mark_index,
  input  logic [6:0] select_index
);

  logic       mark_read;
  logic       select_read;
  logic [7:0] traced_end;

  lzp_traceback traceback (
    .clk            (clk),
    .reset          (reset),
    .final_valid    (final_valid),
    .final_position (final_position),
    .final_select   (final_select),
    .final_length   (final_length),
    .final_forced   (final_forced),
    .oldest_unsent  (oldest_unsent),
    .mark_index     (mark_index),
    .mark_read      (mark_read),
    .select_index   (select_index),
    .select_read    (select_read),
    .traced_end     (traced_end)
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

  // cost ring guarantees. Position 0 is forced after a reset and never reported. A survivor's
  // step never reaches back past the forced position that opened its window, because the ring
  // empties its slots and drops pushes in flight when a forced position becomes the head.
  always_comb begin
    if (started && !reset && final_valid) begin
      assume (final_position == newest_final + 8'd1);
      assume (final_length != '0);
      assume (8'(final_length) <= window_fill);
      if (window_fill == 8'(WINDOW)) begin
        assume (final_forced);
      end
    end
  end

`ifdef BOUND_CASE
  // the case that fills the queue: a full window of literals, then blocks of one byte, one
  // position every cycle
  always_comb begin
    if (started && !reset) begin
      assume (final_valid);
      assume (final_length == 6'd1);
      assume (final_forced == (newest_final >= 8'(WINDOW - 1)));
    end
  end
`endif

`ifdef LEMMAS
  localparam int POINTER_BITS = $clog2(END_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(END_QUEUE_DEPTH + 1);

  // cycles of tracing owed, counted as in the start-delay argument. A waiting end costs one
  // more cycle while the traceback is idle, which is where the queue's extra entry comes from.
  localparam int WORK_BOUND = (WINDOW + 1) / 2 + 1;

  logic [7:0]              window_start;
  logic [7:0]              window_end;
  logic                    tracing;
  logic [5:0]              cursor;
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS-1:0] queue_write;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_push;
  logic                    start;

  assign window_start = traceback.window_start;
  assign window_end = traceback.window_end;
  assign tracing = traceback.tracing;
  assign cursor = traceback.cursor;
  assign queue_read = traceback.queue_read;
  assign queue_write = traceback.queue_write;
  assign queue_count = traceback.queue_count;
  assign queue_push = traceback.queue_push;
  assign start = traceback.start;

  // waiting windows in queue order, oldest first: full end position, length, and the running
  // total of tracing cycles over all windows written so far. The entries move down when a
  // trace starts, so that each lemma below finds its windows at fixed places and only the
  // link to the unit's own queue deals with its pointers.
  logic [END_QUEUE_DEPTH-1:0][7:0] waiting_end;
  logic [END_QUEUE_DEPTH-1:0][7:0] waiting_length;
  logic [END_QUEUE_DEPTH-1:0][7:0] waiting_total;
  logic [END_QUEUE_DEPTH-1:0][7:0] waiting_work;
  logic [END_QUEUE_DEPTH-1:0][5:0] waiting_start;
  logic [END_QUEUE_DEPTH-1:0]      occupied;
  logic [COUNT_BITS-1:0]           push_place;
  logic [COUNT_BITS-1:0]           newest_place;
  logic [7:0]                      pushed_work;
  logic [7:0]                      started_work;
  logic [7:0]                      window_work;

  assign window_work = (window_fill + 8'd1) >> 1;
  assign push_place = queue_count - COUNT_BITS'(start);
  assign newest_place = queue_count - 1'b1;

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : waiting
    localparam int ABOVE = (place + 1) % END_QUEUE_DEPTH;

    assign waiting_work[place] = (waiting_length[place] + 8'd1) >> 1;
    assign waiting_start[place] = waiting_end[place][5:0] - waiting_length[place][5:0];
    assign occupied[place] = COUNT_BITS'(place) < queue_count;

    always_ff @(posedge clk) begin
      if (!reset && queue_push && push_place == COUNT_BITS'(place)) begin
        waiting_end[place] <= final_position;
        waiting_length[place] <= window_fill;
        waiting_total[place] <= pushed_work + window_work;
      end else if (!reset && start) begin
        waiting_end[place] <= waiting_end[ABOVE];
        waiting_length[place] <= waiting_length[ABOVE];
        waiting_total[place] <= waiting_total[ABOVE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pushed_work <= '0;
      started_work <= '0;
    end else begin
      if (queue_push) begin
        pushed_work <= pushed_work + window_work;
      end
      if (start) begin
        started_work <= waiting_total[0];
      end
    end
  end

  // outstanding work
  logic [POINTER_BITS:0] write_expected;
  logic [7:0]            trace_span;
  logic [5:0]            trace_left;
  logic [7:0]            trace_work;
  logic [7:0]            open_fill;
  logic [7:0]            queue_work;
  logic [7:0]            queue_span;
  logic [9:0]            work;

  assign write_expected = {1'b0, queue_read} + (POINTER_BITS + 1)'(queue_count);
  assign trace_span = window_end - window_start;
  assign trace_left = cursor - window_start[5:0];
  assign trace_work = tracing ? (8'(trace_left) + 8'd1) >> 1 : 8'(queue_count != '0);
  assign open_fill = newest_final - newest_forced;
  assign queue_work = pushed_work - started_work;
  assign queue_span = newest_forced - window_end;
  assign work = 10'(trace_work) + 10'(queue_work) + 10'((open_fill + 8'd1) >> 1);

  // proof stages. A task asserts the lemmas of its own stages and assumes those of every
  // earlier stage in the same cycle. A stage whose step needs a later one takes that one as
  // held in all earlier cycles only, so no task leans on a later stage in the same cycle.
  localparam int QUEUE_STAGE = 0;
  localparam int REBUILD_STAGE = 1;
  localparam int WORK_STAGE = 2;
  localparam int PAIR_STAGE = 3;
  localparam int BEHIND_STAGE = 4;
  localparam int TOTAL_STAGE = 5;
  localparam int CURSOR_STAGE = 6;
  localparam int TRACE_STAGE = 7;
  localparam int PROGRESS_STAGE = 8;
  localparam int FILL_STAGE = 9;
  localparam int BOUND_STAGE = 10;
  localparam int STAGES = 11;

  localparam int FIRST_STAGE = `FIRST_STAGE;
  localparam int LAST_STAGE = `LAST_STAGE;

  // the survivor lemma is proved one store entry per task, because the solver does not finish
  // it for all 64 entries at once
`ifdef SURVIVOR_INDEX
  localparam int SURVIVOR_INDEX = `SURVIVOR_INDEX;
`else
  localparam int SURVIVOR_INDEX = -1;
`endif

  function automatic logic [STAGES-1:0] later_needs(int stage);
    case (stage)
      QUEUE_STAGE: return STAGES'(1) << BOUND_STAGE;
      WORK_STAGE: return STAGES'(1) << CURSOR_STAGE | STAGES'(1) << PROGRESS_STAGE;
      CURSOR_STAGE: return STAGES'(1) << PROGRESS_STAGE;
      TRACE_STAGE: return STAGES'(1) << PROGRESS_STAGE | STAGES'(1) << FILL_STAGE;
      default: return '0;
    endcase
  endfunction

  function automatic logic [STAGES-1:0] held_stages();
    logic [STAGES-1:0] held = '0;
    for (int stage = FIRST_STAGE; stage <= LAST_STAGE; stage++) begin
      held |= later_needs(stage);
    end
    return held;
  endfunction

  localparam logic [STAGES-1:0] HELD_STAGES = held_stages();

`define CHECK(stage, ok) \
  if (started) begin \
    if ((stage) >= FIRST_STAGE && (stage) <= LAST_STAGE) assert (ok); \
    else if ((stage) < FIRST_STAGE) assume (ok); \
  end

  // queue bookkeeping, and each waiting window holds 1 to WINDOW positions, begins where the
  // one before it ends and has its end in the unit's queue
  logic                       pointers_ok;
  logic                       head_ok;
  logic                       trace_state_ok;
  logic [END_QUEUE_DEPTH-1:0] entry_ok;

  assign pointers_ok = queue_read < POINTER_BITS'(END_QUEUE_DEPTH) && queue_write < POINTER_BITS'(END_QUEUE_DEPTH) &&
      {1'b0, queue_write} == ((write_expected >= (POINTER_BITS + 1)'(END_QUEUE_DEPTH)) ?
      write_expected - (POINTER_BITS + 1)'(END_QUEUE_DEPTH) : write_expected) && open_fill < 8'(WINDOW);
  assign head_ok = (queue_count == '0) ? window_end == newest_forced && pushed_work == started_work :
      waiting_end[0] - window_end == waiting_length[0] && waiting_total[0] - started_work == waiting_work[0] &&
      waiting_end[newest_place] == newest_forced && waiting_total[newest_place] == pushed_work;
  assign trace_state_ok = tracing ? trace_span != '0 && trace_span <= 8'(WINDOW) :
      window_start == window_end && (queue_count == '0 || (queue_count == COUNT_BITS'(1) && traceback.end_age == 2'd0));

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : queue_entry
    logic [POINTER_BITS:0]   slot_sum;
    logic [POINTER_BITS-1:0] slot;
    logic                    next_ok;

    assign slot_sum = {1'b0, queue_read} + (POINTER_BITS + 1)'(place);
    assign slot = (slot_sum >= (POINTER_BITS + 1)'(END_QUEUE_DEPTH)) ? POINTER_BITS'(slot_sum - END_QUEUE_DEPTH) :
        POINTER_BITS'(slot_sum);

    if (place == END_QUEUE_DEPTH - 1) begin : last
      assign next_ok = 1'b1;
    end else begin : inner
      assign next_ok = !occupied[place + 1] ||
          (waiting_end[place + 1] - waiting_end[place] == waiting_length[place + 1] &&
           waiting_total[place + 1] - waiting_total[place] == waiting_work[place + 1]);
    end

    assign entry_ok[place] = !occupied[place] ||
        (waiting_length[place] != '0 && waiting_length[place] <= 8'(WINDOW) &&
         traceback.end_queue[slot] == waiting_end[place][5:0] && next_ok);
  end

  // the next window's end as the unit rebuilds it, and the window that a push closes
  logic rebuilt_ok;
  logic push_ok;

  assign rebuilt_ok = queue_count == '0 || traceback.next_end == waiting_end[0];
  assign push_ok = reset || !final_valid || (window_fill == open_fill + 8'd1 && window_work <= 8'(WINDOW / 2));

  // later windows lie beyond earlier ones, with one to two cycles of work for every two
  // positions between their ends
  logic [END_QUEUE_DEPTH-1:0][END_QUEUE_DEPTH-1:0] pair_ok;
  logic [END_QUEUE_DEPTH-1:0]                      behind_ok;

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : queue_pairs
    logic [7:0] work_behind;
    logic [7:0] span_behind;

    assign work_behind = pushed_work - waiting_total[place];
    assign span_behind = newest_forced - waiting_end[place];
    assign behind_ok[place] = !occupied[place] ||
        (work_behind <= queue_work && work_behind >= 8'(newest_place) - 8'(place) &&
         span_behind <= queue_span && 9'(span_behind) <= {work_behind, 1'b0} &&
         waiting_end[place] - window_end >= waiting_length[place]);

    for (genvar later = 0; later < END_QUEUE_DEPTH; later++) begin : pair
      if (later <= place) begin : none
        assign pair_ok[place][later] = 1'b1;
      end else begin : ordered
        logic [7:0] positions;
        logic [7:0] cycles;

        assign positions = waiting_end[later] - waiting_end[place];
        assign cycles = waiting_total[later] - waiting_total[place];
        assign pair_ok[place][later] = !occupied[later] ||
            (positions >= waiting_length[later] && cycles >= 8'(later - place) && cycles <= 8'(2 * WORK_BOUND) &&
             9'(positions) <= {cycles, 1'b0});
      end
    end
  end

  // totals
  logic span_ok;
  logic count_ok;
  logic work_ok;
  logic fill_ok;

  assign span_ok = 9'(queue_span) <= {queue_work, 1'b0};
  assign count_ok = 9'(queue_work) >= 9'(queue_count);
  assign work_ok = work <= 10'(WORK_BOUND);
  assign fill_ok = newest_final - window_start <= 8'(2 * WINDOW);

  // every survivor of a window still to be traced steps back by at least one position and no
  // further than the window's start, and the cursor lies within the traced window
  logic [63:0] survivor_ok;
  logic        cursor_ok;

  for (genvar index = 0; index < 64; index++) begin : survivor_lemma
    logic [5:0]                 step;
    logic [5:0]                 trace_place;
    logic [5:0]                 open_place;
    logic [END_QUEUE_DEPTH-1:0] waiting_ok;

    assign step = 6'(index) - traceback.survivor_source[index];
    assign trace_place = 6'(index) - window_start[5:0];
    assign open_place = 6'(index) - newest_forced[5:0];

    for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : queued
      logic [5:0] offset;

      assign offset = 6'(index) - waiting_start[place];
      assign waiting_ok[place] = !(occupied[place] && offset != '0 && 8'(offset) <= waiting_length[place]) ||
          (step != '0 && step <= offset);
    end

    assign survivor_ok[index] = &waiting_ok &&
        (!(tracing && trace_place != '0 && trace_place <= trace_left) || (step != '0 && step <= trace_place)) &&
        (!(open_place != '0 && 8'(open_place) <= open_fill) || (step != '0 && step <= open_place));
  end

  assign cursor_ok = !tracing || (trace_left != '0 && 8'(trace_left) <= trace_span);

  // both steps of a tracing cycle land behind the cursor, and no further back than the start
  logic [5:0] first_left;
  logic [5:0] second_left;
  logic       progress_ok;

  assign first_left = traceback.first_source - window_start[5:0];
  assign second_left = traceback.second_source - window_start[5:0];
  assign progress_ok = !tracing || (first_left < trace_left && (first_left == '0 || second_left < first_left));

  // marks of the previous cycle's steps lie within the traced window
  logic [7:0] first_mark_offset;
  logic [7:0] second_mark_offset;
  logic [7:0] final_offset;
  logic [1:0] mark_ok;

  assign first_mark_offset = traceback.first_token_position - traceback.token_window_start;
  assign second_mark_offset = traceback.second_token_position - traceback.token_window_start;
  assign final_offset = newest_final - traceback.token_window_start;
  assign mark_ok[0] = !traceback.first_token_valid ||
      (first_mark_offset < final_offset && final_offset <= 8'(2 * WINDOW + 1));
  assign mark_ok[1] = !traceback.second_token_valid ||
      (second_mark_offset < final_offset && final_offset <= 8'(2 * WINDOW + 1));

  // the unit's overflow assertion, repeated so that it can be held
  logic overflow_ok;

  assign overflow_ok = reset || !queue_push || queue_count < COUNT_BITS'(END_QUEUE_DEPTH);

  // stage checks
  always_comb begin
    `CHECK(QUEUE_STAGE, pointers_ok)
    `CHECK(QUEUE_STAGE, head_ok)
    `CHECK(QUEUE_STAGE, trace_state_ok)
    `CHECK(REBUILD_STAGE, rebuilt_ok)
    `CHECK(REBUILD_STAGE, push_ok)
    `CHECK(TOTAL_STAGE, span_ok)
    `CHECK(TOTAL_STAGE, count_ok)
    `CHECK(WORK_STAGE, work_ok)
    `CHECK(FILL_STAGE, fill_ok)
    `CHECK(CURSOR_STAGE, cursor_ok)
    `CHECK(CURSOR_STAGE, mark_ok[0])
    `CHECK(CURSOR_STAGE, mark_ok[1])
    `CHECK(PROGRESS_STAGE, progress_ok)
    `CHECK(BOUND_STAGE, overflow_ok)
  end

  for (genvar place = 0; place < END_QUEUE_DEPTH; place++) begin : place_check
    always_comb begin
      `CHECK(QUEUE_STAGE, entry_ok[place])
      `CHECK(BEHIND_STAGE, behind_ok[place])
    end

    for (genvar later = place + 1; later < END_QUEUE_DEPTH; later++) begin : pair_check
      always_comb begin
        `CHECK(PAIR_STAGE, pair_ok[place][later])
      end
    end
  end

  for (genvar index = 0; index < 64; index++) begin : survivor_check
    if (SURVIVOR_INDEX < 0 || index == SURVIVOR_INDEX) begin : own
      always_comb begin
        `CHECK(TRACE_STAGE, survivor_ok[index])
      end
    end else begin : other
      always_comb begin
        if (started && TRACE_STAGE < FIRST_STAGE) begin
          assume (survivor_ok[index]);
        end
      end
    end
  end

  // lemmas held in all earlier cycles
  logic [STAGES-1:0] stage_ok;
  logic              held = 1'b1;

  assign stage_ok[QUEUE_STAGE] = pointers_ok && head_ok && trace_state_ok && &entry_ok;
  assign stage_ok[PAIR_STAGE] = &pair_ok;
  assign stage_ok[BEHIND_STAGE] = &behind_ok;
  assign stage_ok[TOTAL_STAGE] = span_ok && count_ok;
  assign stage_ok[REBUILD_STAGE] = rebuilt_ok && push_ok;
  assign stage_ok[WORK_STAGE] = work_ok;
  assign stage_ok[FILL_STAGE] = fill_ok;
  assign stage_ok[CURSOR_STAGE] = cursor_ok && &mark_ok;
  assign stage_ok[TRACE_STAGE] = &survivor_ok;
  assign stage_ok[PROGRESS_STAGE] = progress_ok;
  assign stage_ok[BOUND_STAGE] = overflow_ok;

  always_ff @(posedge clk) begin
    if (started && !(&(stage_ok | ~HELD_STAGES))) begin
      held <= 1'b0;
    end
  end

  always_comb begin
    assume (held);
  end
`endif

endmodule
