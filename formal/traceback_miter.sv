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
  // inputs as the cost ring and the packer drive them
  logic       after_reset;
  logic [7:0] previous_position;
  logic [4:0] since_forced;

  always_ff @(posedge clk) begin
    after_reset <= reset;
    previous_position <= final_position;
    if (reset) begin
      since_forced <= '0;
    end else if (final_valid) begin
      since_forced <= final_forced ? 5'd0 : since_forced + 5'd1;
    end
  end

  always_comb begin
    if (started && !reset) begin
      if (after_reset) begin
        assume (final_position == 8'd0 && !final_valid);
      end else begin
        assume (final_position == previous_position + 8'(final_valid));
      end
      // a window is at most WINDOW positions long and no survivor reaches back past its start
      if (final_valid) begin
        assume (since_forced < 5'(lzp_pkg::WINDOW - 1) || final_forced);
        assume (final_length != 6'd0 && final_length <= 6'(since_forced) + 6'd1);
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

endmodule
