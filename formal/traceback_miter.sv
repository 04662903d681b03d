module traceback_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        final_valid,
  input  logic [7:0]  final_position,
  input  logic        final_select,
  input  logic [5:0]  final_length,
  input  logic        final_forced,
  input  logic        final_block_end,
  input  logic [7:0]  oldest_unsent,
  input  logic [6:0]  token_read_index
);

  typedef struct packed {
    logic [63:0]       survivor_select;
    logic [63:0][5:0]  survivor_source;
    logic [63:0]       survivor_block_end;
    logic [63:0]       link_valid;
    logic [63:0][5:0]  link_length;
    logic [7:0]        last_forced;
    logic              next_found;
    logic [7:0]        next_end;
    logic              tracing;
    logic [5:0]        cursor;
    logic [7:0]        window_start;
    logic [7:0]        window_end;
    logic              first_token_valid;
    logic [5:0]        first_token_start;
    logic              first_token_select;
    logic [5:0]        first_token_length;
    logic              first_token_last;
    logic              second_token_valid;
    logic [5:0]        second_token_start;
    logic              second_token_select;
    logic [5:0]        second_token_length;
    logic              token_window_done;
    logic [7:0]        token_window_start;
    logic [7:0]        token_window_end;
    logic [127:0]      token_select;
    logic [127:0][5:0] token_length;
    logic [127:0]      token_last;
    logic [7:0]        traced_end;
  } state_t;

  typedef struct packed {
    logic       token_read_select;
    logic [5:0] token_read_length;
    logic       token_read_last;
    logic [7:0] traced_end;
  } outputs_t;

  state_t   original_state;
  state_t   mutant_state;
  outputs_t original_outputs;
  outputs_t mutant_outputs;

  lzp_traceback original (
    .clk               (clk),
    .reset             (reset),
    .final_valid       (final_valid),
    .final_position    (final_position),
    .final_select      (final_select),
    .final_length      (final_length),
    .final_forced      (final_forced),
    .final_block_end   (final_block_end),
    .oldest_unsent     (oldest_unsent),
    .token_read_index  (token_read_index),
    .token_read_select (original_outputs.token_read_select),
    .token_read_length (original_outputs.token_read_length),
    .token_read_last   (original_outputs.token_read_last),
    .traced_end        (original_outputs.traced_end)
  );

  lzp_traceback_mutant mutant (
    .clk               (clk),
    .reset             (reset),
    .final_valid       (final_valid),
    .final_position    (final_position),
    .final_select      (final_select),
    .final_length      (final_length),
    .final_forced      (final_forced),
    .final_block_end   (final_block_end),
    .oldest_unsent     (oldest_unsent),
    .token_read_index  (token_read_index),
    .token_read_select (mutant_outputs.token_read_select),
    .token_read_length (mutant_outputs.token_read_length),
    .token_read_last   (mutant_outputs.token_read_last),
    .traced_end        (mutant_outputs.traced_end)
  );

`define TRACEBACK_STATE(copy) { \
    copy.survivor_select, \
    copy.survivor_source, \
    copy.survivor_block_end, \
    copy.link_valid, \
    copy.link_length, \
    copy.last_forced, \
    copy.next_found, \
    copy.next_end, \
    copy.tracing, \
    copy.cursor, \
    copy.window_start, \
    copy.window_end, \
    copy.first_token_valid, \
    copy.first_token_start, \
    copy.first_token_select, \
    copy.first_token_length, \
    copy.first_token_last, \
    copy.second_token_valid, \
    copy.second_token_start, \
    copy.second_token_select, \
    copy.second_token_length, \
    copy.token_window_done, \
    copy.token_window_start, \
    copy.token_window_end, \
    copy.token_select, \
    copy.token_length, \
    copy.token_last, \
    copy.traced_end \
  }

  assign original_state = `TRACEBACK_STATE(original);
  assign mutant_state = `TRACEBACK_STATE(mutant);

  // both copies power up alike and start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (original_state == mutant_state);
    end
  end

`ifdef ENVIRONMENT
  // inputs as the cost ring drives them. final_position is the ring's head position, which
  // steps once for every final position from 0 after reset, and position 0 is forced. The
  // packer forces a position at most WINDOW after the last one, and a survivor never reaches
  // back past the last forced position, since the ring empties its slots there and truncation
  // keeps every push inside the window.
  logic [7:0] position;
  logic [7:0] forced_position;
  logic [7:0] window_span;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      forced_position <= '0;
    end else if (final_valid) begin
      position <= final_position;
      if (final_forced) begin
        forced_position <= final_position;
      end
    end
  end

  assign window_span = final_position - forced_position;

  always_comb begin
    if (started && !reset) begin
      assume (final_position == position + 8'(final_valid));
      if (final_valid) begin
        assume (window_span < 8'(lzp_pkg::WINDOW) || (window_span == 8'(lzp_pkg::WINDOW) && final_forced));
        assume (final_length != 6'd0 && 8'(final_length) <= window_span);
      end
    end
  end
`endif

  // ports
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

`ifdef LEMMAS
  // state equal where the mutant leaves it alone
  state_t original_masked;
  state_t mutant_masked;

  always_comb begin
    original_masked = original_state;
    mutant_masked = mutant_state;
`ifdef WINDOW_START_KEPT
    if (!original_state.tracing) begin
      original_masked.window_start = '0;
      mutant_masked.window_start = '0;
    end
    if (!original_state.first_token_valid) begin
      original_masked.token_window_start = '0;
      mutant_masked.token_window_start = '0;
    end
`endif
`ifdef LINK_LENGTH
    // a length counts only behind a valid link, and the one at last_forced is not yet final
    for (int i = 0; i < 64; i++) begin
      if (!original_state.link_valid[i] || i == int'(original_state.last_forced[5:0])) begin
        original_masked.link_length[i] = '0;
        mutant_masked.link_length[i] = '0;
      end
    end
    if (!original_state.next_found) begin
      original_masked.next_end = '0;
      mutant_masked.next_end = '0;
    end
`endif
  end

  always_comb begin
    if (started) begin
      assert (original_masked == mutant_masked);
    end
  end
`endif


`ifdef LINK_LENGTH
  // invariants of the original copy under the lane's inputs, the copies being equal
  logic [7:0]       window_length;
  logic [7:0]       pending_length;
  logic [7:0]       head_lag;
  logic [7:0]       open_length;
  logic [7:0]       trace_span;
  logic [5:0]       cursor_distance;
  logic [8:0]       trace_lag;

  assign window_length = original.window_end - original.window_start;
  assign pending_length = original.last_forced - original.window_end;
  assign head_lag = position - original.window_end;
  assign open_length = position - original.last_forced;
  assign trace_span = position - original.window_start;
  assign cursor_distance = original.cursor - original.window_start[5:0];
  assign trace_lag = 9'(head_lag) + 9'(cursor_distance);

  // windows numbered in stream order, window_count being the open one after last_forced and
  // trace_window the one that starts at window_end
  logic [7:0]       window_count;
  logic [7:0]       trace_window;
  logic [63:0][7:0] window_begin;
  logic [63:0]      entry_written;
  logic [63:0][7:0] entry_window;
  logic [63:0][5:0] entry_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      trace_window <= '0;
      window_begin[0] <= '0;
      entry_written <= '0;
    end else begin
      if (final_valid) begin
        entry_written[final_position[5:0]] <= 1'b1;
        entry_window[final_position[5:0]] <= window_count;
        entry_base[final_position[5:0]] <= forced_position[5:0];
      end
      if (final_valid && final_forced) begin
        window_count <= window_count + 8'd1;
        window_begin[6'(window_count + 8'd1)] <= final_position;
      end
      if (original.start) begin
        trace_window <= trace_window + 8'd1;
      end
    end
  end

  logic [7:0] pending_windows;
  logic [7:0] first_live;
  logic [7:0] live_windows;

  assign pending_windows = window_count - trace_window;
  assign first_live = original.tracing ? trace_window - 8'd1 : trace_window;
  assign live_windows = window_count - first_live;

  // distance between the trace and the head
  always_comb begin
    if (started) begin
      assert (forced_position == original.last_forced);
      assert (open_length < 8'(lzp_pkg::WINDOW));
      assert (pending_length <= head_lag);
      if (original.tracing) begin
        assert (window_length != 0 && window_length <= 8'(lzp_pkg::WINDOW));
        assert (cursor_distance != 0 && 8'(cursor_distance) <= window_length);
        assert (trace_lag <= 9'(lzp_pkg::WINDOW + 1));
      end else begin
        assert (window_length == 0);
        assert (head_lag <= 8'(lzp_pkg::WINDOW));
      end
    end
  end

  // window ends, links and the register holding the next window end
  always_comb begin
    if (started) begin
      assert (window_begin[trace_window[5:0]] == original.window_end);
      assert (window_begin[window_count[5:0]] == original.last_forced);
      if (original.tracing) begin
        assert (window_begin[6'(trace_window - 8'd1)] == original.window_start);
      end
      assert (pending_windows <= pending_length);
      assert ((pending_windows == 0) == (pending_length == 0));
      assert (original.next_found == (pending_length != 0));
      assert (original.link_valid[original.window_end[5:0]] == original.next_found);
      if (original.next_found) begin
        assert (original.next_end == window_begin[6'(trace_window + 8'd1)]);
        assert (original.next_end == original.window_end + 8'(original.link_length[original.window_end[5:0]]));
      end
      assert (!original.link_valid[original.last_forced[5:0]]);
      if (entry_written[original.window_end[5:0]]) begin
        assert (entry_window[original.window_end[5:0]] == trace_window - 8'd1);
      end
    end
  end

  for (genvar number = 0; number < 64; number++) begin : window
    logic [5:0] distance;
    logic       closed;
    logic [7:0] first;
    logic [7:0] last;
    logic [5:0] length;

    assign distance = 6'(number) - trace_window[5:0];
    assign closed = 8'(distance) < pending_windows;
    assign first = window_begin[number];
    assign last = window_begin[(number + 1) % 64];
    assign length = original.link_length[first[5:0]];

    always_comb begin
      if (started && closed) begin
        assert (original.link_valid[first[5:0]]);
        assert (length != 0 && length <= 6'(lzp_pkg::WINDOW));
        assert (last == first + 8'(length));
        assert (first - original.window_end < last - original.window_end);
        assert (last - original.window_end <= pending_length);
        assert (entry_written[last[5:0]] && entry_window[last[5:0]] == trace_window + 8'(distance));
        if (distance != 0) begin
          assert (entry_written[first[5:0]] && entry_window[first[5:0]] == trace_window + 8'(distance) - 8'd1);
        end
      end
    end
  end

  // survivor entries: every written entry steps back to the start of its window or into it,
  // and the entries of the windows not yet traced lie between window_start and the head
  for (genvar index = 0; index < 64; index++) begin : entry
    logic [5:0] step;
    logic [5:0] source;
    logic [5:0] offset;
    logic [7:0] own_window;
    logic [7:0] next_window;
    logic [7:0] age;
    logic       live;
    logic [7:0] own_length;
    logic [5:0] open_offset;
    logic [5:0] trace_offset;

    assign source = original.survivor_source[index];
    assign step = 6'(index) - source;
    assign offset = 6'(index) - entry_base[index];
    assign own_window = entry_window[index];
    assign next_window = own_window + 8'd1;
    assign age = 8'(6'(position[5:0] - 6'(index)));
    assign live = entry_written[index] && 8'(own_window - first_live) <= live_windows;
    assign own_length = own_window == window_count ? open_length : window_begin[next_window[5:0]] - window_begin[own_window[5:0]];
    assign open_offset = 6'(index) - original.last_forced[5:0];
    assign trace_offset = 6'(index) - original.window_start[5:0];

    always_comb begin
      if (started && entry_written[index]) begin
        assert (step != 0 && step <= offset);
        assert (8'(window_count - own_window) <= age + 8'd1);
      end
      if (started && live) begin
        assert (entry_base[index] == window_begin[own_window[5:0]][5:0]);
        if (own_window == trace_window - 8'd1) begin
          assert (entry_base[index] == original.window_start[5:0]);
        end
        assert (offset != 0 && 8'(offset) <= own_length);
        assert (trace_offset != 0 && 8'(trace_offset) <= trace_span);
        assert (source == entry_base[index] || (entry_written[source] && entry_window[source] == own_window));
      end
      if (started && open_offset != 0 && 8'(open_offset) <= open_length) begin
        assert (entry_written[index] && own_window == window_count && entry_base[index] == original.last_forced[5:0]);
      end
      if (started && original.link_valid[index] && 6'(index) != original.window_end[5:0]) begin
        assert (entry_written[index]);
        assert (8'(next_window - trace_window) < pending_windows);
        assert (window_begin[next_window[5:0]][5:0] == 6'(index));
      end
    end
  end

  // the cursor walks inside the window being traced
  always_comb begin
    if (started && original.tracing) begin
      assert (entry_written[original.cursor]);
      assert (entry_window[original.cursor] == trace_window - 8'd1);
      assert (original.cursor != original.window_start[5:0]);
      assert (entry_base[original.cursor] == original.window_start[5:0]);
      assert (6'(original.first_source - original.window_start[5:0]) < cursor_distance);
      if (!original.first_done) begin
        assert (entry_written[original.first_source]);
        assert (entry_window[original.first_source] == trace_window - 8'd1);
        assert (entry_base[original.first_source] == original.window_start[5:0]);
        assert (6'(original.second_source - original.window_start[5:0]) < 6'(original.first_source - original.window_start[5:0]));
      end
    end
  end
`endif

endmodule
