module traceback_miter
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

  localparam int QUEUE_POINTER_BITS = $clog2(END_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(END_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [63:0]                     survivor_select;
    logic [63:0][5:0]                survivor_source;
    logic [END_QUEUE_DEPTH-1:0][5:0] end_queue;
    logic [QUEUE_POINTER_BITS-1:0]   queue_write;
    logic [QUEUE_POINTER_BITS-1:0]   queue_read;
    logic [QUEUE_COUNT_BITS-1:0]     queue_count;
    logic                            tracing;
    logic [5:0]                      cursor;
    logic [7:0]                      window_start;
    logic [7:0]                      window_end;
    logic                            first_token_valid;
    logic [5:0]                      first_token_start;
    logic                            first_token_select;
    logic                            second_token_valid;
    logic [5:0]                      second_token_start;
    logic                            second_token_select;
    logic                            token_window_done;
    logic [7:0]                      token_window_start;
    logic [7:0]                      token_window_end;
    logic [127:0]                    token_mark;
    logic [127:0]                    token_select;
    logic [7:0]                      traced_end;
  } state_t;

  typedef struct packed {
    logic       mark_read;
    logic       select_read;
    logic [7:0] traced_end;
  } outputs_t;

  state_t   original_state;
  state_t   mutant_state;
  outputs_t original_outputs;
  outputs_t mutant_outputs;

  lzp_traceback original (
    .clk            (clk),
    .reset          (reset),
    .final_valid    (final_valid),
    .final_position (final_position),
    .final_select   (final_select),
    .final_length   (final_length),
    .final_forced   (final_forced),
    .oldest_unsent  (oldest_unsent),
    .mark_index     (mark_index),
    .mark_read      (original_outputs.mark_read),
    .select_index   (select_index),
    .select_read    (original_outputs.select_read),
    .traced_end     (original_outputs.traced_end)
  );

  lzp_traceback_mutant mutant (
    .clk            (clk),
    .reset          (reset),
    .final_valid    (final_valid),
    .final_position (final_position),
    .final_select   (final_select),
    .final_length   (final_length),
    .final_forced   (final_forced),
    .oldest_unsent  (oldest_unsent),
    .mark_index     (mark_index),
    .mark_read      (mutant_outputs.mark_read),
    .select_index   (select_index),
    .select_read    (mutant_outputs.select_read),
    .traced_end     (mutant_outputs.traced_end)
  );

`define TRACEBACK_STATE(copy) { \
    copy.survivor_select, \
    copy.survivor_source, \
    copy.end_queue, \
    copy.queue_write, \
    copy.queue_read, \
    copy.queue_count, \
    copy.tracing, \
    copy.cursor, \
    copy.window_start, \
    copy.window_end, \
    copy.first_token_valid, \
    copy.first_token_start, \
    copy.first_token_select, \
    copy.second_token_valid, \
    copy.second_token_start, \
    copy.second_token_select, \
    copy.token_window_done, \
    copy.token_window_start, \
    copy.token_window_end, \
    copy.token_mark, \
    copy.token_select, \
    copy.traced_end \
  }

  assign original_state = `TRACEBACK_STATE(original);
  assign mutant_state = `TRACEBACK_STATE(mutant);

  // both copies power up alike and start in reset, because the stores are not reset and the
  // unit's ports read them at any index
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

  // ports
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

`ifdef LEMMAS
  // state equal where it counts: the cursor and window_start only while a trace runs, the
  // registered steps only while their tokens are valid. The cursor is loaded during reset from
  // a queue pointer that may still be out of range, where each copy reads its own value.
  state_t original_masked;
  state_t mutant_masked;

  always_comb begin
    original_masked = original_state;
    mutant_masked = mutant_state;
    if (!original_state.tracing) begin
      original_masked.cursor = '0;
      mutant_masked.cursor = '0;
      original_masked.window_start = '0;
      mutant_masked.window_start = '0;
    end
    if (!original_state.first_token_valid) begin
      original_masked.first_token_start = '0;
      mutant_masked.first_token_start = '0;
      original_masked.first_token_select = '0;
      mutant_masked.first_token_select = '0;
      original_masked.token_window_start = '0;
      mutant_masked.token_window_start = '0;
    end
    if (!original_state.second_token_valid) begin
      original_masked.second_token_start = '0;
      mutant_masked.second_token_start = '0;
      original_masked.second_token_select = '0;
      mutant_masked.second_token_select = '0;
    end
  end

  always_comb begin
    if (started) begin
      assert (original_masked == mutant_masked);
      assert (original_state.queue_read < QUEUE_POINTER_BITS'(END_QUEUE_DEPTH));
      assert (original_state.queue_write < QUEUE_POINTER_BITS'(END_QUEUE_DEPTH));
    end
  end
`endif

endmodule
