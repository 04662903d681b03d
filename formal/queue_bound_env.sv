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

  // every waiting window as written: its start modulo 64, full end position, length, cycles
  // of tracing, and the running total of those cycles over all windows written so far. Only
  // the two running totals move, so that the lemmas below compare values that stay put.
  logic [END_QUEUE_DEPTH-1:0][5:0] queued_start;
  logic [END_QUEUE_DEPTH-1:0][7:0] queued_end;
  logic [END_QUEUE_DEPTH-1:0][7:0] queued_length;
  logic [END_QUEUE_DEPTH-1:0][7:0] queued_work;
  logic [END_QUEUE_DEPTH-1:0][7:0] queued_total;
  logic [7:0]                      pushed_work;
  logic [7:0]                      started_work;
  logic [7:0]                      window_work;

  assign window_work = (window_fill + 8'd1) >> 1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pushed_work <= '0;
      started_work <= '0;
    end else begin
      if (queue_push) begin
        queued_start[queue_write] <= newest_forced[5:0];
        queued_end[queue_write] <= final_position;
        queued_length[queue_write] <= window_fill;
        queued_work[queue_write] <= window_work;
        queued_total[queue_write] <= pushed_work + window_work;
        pushed_work <= pushed_work + window_work;
      end
      if (start) begin
        started_work <= queued_total[queue_read];
      end
    end
  end

  // slots in queue order
  logic [END_QUEUE_DEPTH-1:0][POINTER_BITS-1:0] order;
  logic [END_QUEUE_DEPTH-1:0]                   occupied;
  logic [POINTER_BITS-1:0]                      newest_slot;
  logic [POINTER_BITS:0]                        write_expected;

  for (genvar slot = 0; slot < END_QUEUE_DEPTH; slot++) begin : queue_order
    assign order[slot] = (POINTER_BITS'(slot) >= queue_read) ? POINTER_BITS'(slot) - queue_read :
        POINTER_BITS'(slot + END_QUEUE_DEPTH) - queue_read;
    assign occupied[slot] = COUNT_BITS'(order[slot]) < queue_count;
  end

  assign newest_slot = (queue_write == '0) ? POINTER_BITS'(END_QUEUE_DEPTH - 1) : queue_write - 1'b1;
  assign write_expected = {1'b0, queue_read} + (POINTER_BITS + 1)'(queue_count);

  // outstanding work
  logic [7:0] trace_span;
  logic [5:0] trace_left;
  logic [7:0] trace_work;
  logic [7:0] open_fill;
  logic [7:0] queue_work;
  logic [7:0] queue_span;
  logic [9:0] work;

  assign trace_span = window_end - window_start;
  assign trace_left = cursor - window_start[5:0];
  assign trace_work = tracing ? (8'(trace_left) + 8'd1) >> 1 : 8'(queue_count != '0);
  assign open_fill = newest_final - newest_forced;
  assign queue_work = pushed_work - started_work;
  assign queue_span = newest_forced - window_end;
  assign work = 10'(trace_work) + 10'(queue_work) + 10'((open_fill + 8'd1) >> 1);

`ifdef QUEUE_HELD
  `define QUEUE_CHECK assume
`else
  `define QUEUE_CHECK assert
`endif

  always_comb begin
    if (started) begin
      `QUEUE_CHECK (queue_read < POINTER_BITS'(END_QUEUE_DEPTH));
      `QUEUE_CHECK (queue_write < POINTER_BITS'(END_QUEUE_DEPTH));
      `QUEUE_CHECK ({1'b0, queue_write} == ((write_expected >= (POINTER_BITS + 1)'(END_QUEUE_DEPTH)) ?
          write_expected - (POINTER_BITS + 1)'(END_QUEUE_DEPTH) : write_expected));
      `QUEUE_CHECK (open_fill < 8'(WINDOW));
      if (queue_count == '0) begin
        `QUEUE_CHECK (window_end == newest_forced && pushed_work == started_work);
      end else begin
        `QUEUE_CHECK (queued_start[queue_read] == window_end[5:0]);
        `QUEUE_CHECK (queued_end[queue_read] - window_end == queued_length[queue_read]);
        `QUEUE_CHECK (queued_total[queue_read] - started_work == queued_work[queue_read]);
        `QUEUE_CHECK (queued_end[newest_slot] == newest_forced && queued_total[newest_slot] == pushed_work);
      end
      if (tracing) begin
        `QUEUE_CHECK (trace_span != '0 && trace_span <= 8'(WINDOW));
      end else begin
        `QUEUE_CHECK (window_start == window_end);
        `QUEUE_CHECK (queue_count == '0 || (queue_count == COUNT_BITS'(1) && traceback.end_age == 2'd0));
      end
    end
  end

  // each waiting window holds 1 to WINDOW positions and begins where the one before it ends
  for (genvar slot = 0; slot < END_QUEUE_DEPTH; slot++) begin : queue_lemma
    localparam int NEXT = (slot + 1) % END_QUEUE_DEPTH;

    always_comb begin
      if (started && occupied[slot]) begin
        `QUEUE_CHECK (queued_length[slot] != '0 && queued_length[slot] <= 8'(WINDOW));
        `QUEUE_CHECK (queued_work[slot] == (queued_length[slot] + 8'd1) >> 1);
        `QUEUE_CHECK (queued_start[slot] + queued_length[slot][5:0] == traceback.end_queue[slot]);
        `QUEUE_CHECK (queued_end[slot][5:0] == traceback.end_queue[slot]);
        if (POINTER_BITS'(slot) != newest_slot) begin
          `QUEUE_CHECK (queued_start[NEXT] == traceback.end_queue[slot]);
          `QUEUE_CHECK (queued_end[NEXT] - queued_end[slot] == queued_length[NEXT]);
          `QUEUE_CHECK (queued_total[NEXT] - queued_total[slot] == queued_work[NEXT]);
        end
      end
    end
  end

`ifdef QUEUE_ONLY
  // the queue's bookkeeping needs only that no earlier end overflowed the queue, which the
  // bound proof shows from this bookkeeping in turn
  logic overflow_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset && queue_push && queue_count >= COUNT_BITS'(END_QUEUE_DEPTH)) begin
      overflow_seen <= 1'b1;
    end
  end

  always_comb begin
    assume (!overflow_seen);
  end
`else
`ifdef WORK_HELD
  `define WORK_CHECK assume
`else
  `define WORK_CHECK assert
`endif

  // later windows lie beyond earlier ones, with one to two cycles of work for every two
  // positions between their ends
  for (genvar slot = 0; slot < END_QUEUE_DEPTH; slot++) begin : queue_pairs
    logic [7:0] work_behind;
    logic [7:0] span_behind;

    assign work_behind = pushed_work - queued_total[slot];
    assign span_behind = newest_forced - queued_end[slot];

    always_comb begin
      if (started && occupied[slot]) begin
        `WORK_CHECK (work_behind <= queue_work && span_behind <= queue_span);
        `WORK_CHECK (9'(span_behind) <= {work_behind, 1'b0});
      end
    end

    for (genvar later = 0; later < END_QUEUE_DEPTH; later++) begin : pair
      if (later != slot) begin : distinct
        logic [7:0] positions;
        logic [7:0] cycles;

        assign positions = queued_end[later] - queued_end[slot];
        assign cycles = queued_total[later] - queued_total[slot];

        always_comb begin
          if (started && occupied[slot] && occupied[later] && order[slot] < order[later]) begin
            `WORK_CHECK (positions >= queued_length[later]);
            `WORK_CHECK (cycles >= 8'(order[later] - order[slot]) && cycles <= 8'(2 * WORK_BOUND));
            `WORK_CHECK (9'(positions) <= {cycles, 1'b0});
          end
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      `WORK_CHECK (newest_final - window_start <= 8'(2 * WINDOW));
      `WORK_CHECK (9'(queue_span) <= {queue_work, 1'b0});
      `WORK_CHECK (9'(queue_work) >= 9'(queue_count));
      `WORK_CHECK (work <= 10'(WORK_BOUND));
    end
  end

  // every survivor of a window still to be traced steps back by at least one position and no
  // further than the window's start, and the cursor lies within the traced window
  logic [63:0] survivor_ok;
  logic        trace_ok;

  for (genvar index = 0; index < 64; index++) begin : survivor_lemma
    logic [5:0]                 step;
    logic [5:0]                 trace_place;
    logic [5:0]                 open_place;
    logic [END_QUEUE_DEPTH-1:0] queued_ok;

    assign step = 6'(index) - traceback.survivor_source[index];
    assign trace_place = 6'(index) - window_start[5:0];
    assign open_place = 6'(index) - newest_forced[5:0];

    for (genvar slot = 0; slot < END_QUEUE_DEPTH; slot++) begin : queued
      logic [5:0] place;

      assign place = 6'(index) - queued_start[slot];
      assign queued_ok[slot] = !(occupied[slot] && place != '0 && 8'(place) <= queued_length[slot]) ||
          (step != '0 && step <= place);
    end

    assign survivor_ok[index] = &queued_ok &&
        (!(tracing && trace_place != '0 && trace_place <= trace_left) || (step != '0 && step <= trace_place)) &&
        (!(open_place != '0 && 8'(open_place) <= open_fill) || (step != '0 && step <= open_place));
  end

  assign trace_ok = &survivor_ok && (!tracing || (trace_left != '0 && 8'(trace_left) <= trace_span));

`ifdef TRACE_DELAYED
  // the work bound needs the trace's progress only in earlier cycles, which the bound proof
  // shows from the work bound in turn
  logic trace_broken = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !trace_ok) begin
      trace_broken <= 1'b1;
    end
  end

  always_comb begin
    assume (!trace_broken);
  end
`else
  always_comb begin
    if (started) begin
      assert (trace_ok);
    end
  end

  // marks of the previous cycle's steps lie within the traced window
  logic [7:0] first_mark_offset;
  logic [7:0] second_mark_offset;
  logic [7:0] final_offset;

  assign first_mark_offset = traceback.first_token_position - traceback.token_window_start;
  assign second_mark_offset = traceback.second_token_position - traceback.token_window_start;
  assign final_offset = newest_final - traceback.token_window_start;

  always_comb begin
    if (started && traceback.first_token_valid) begin
      assert (first_mark_offset < final_offset && final_offset <= 8'(2 * WINDOW + 1));
    end
    if (started && traceback.second_token_valid) begin
      assert (second_mark_offset < final_offset && final_offset <= 8'(2 * WINDOW + 1));
    end
  end
`endif
`endif
`endif

endmodule
