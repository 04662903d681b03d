module emitter_miter
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  traced_end,
  input  logic        mark_read,
  input  logic        select_read,
  input  logic [63:0] candidate_read_data,
  input  logic        tok_ready
);

  typedef struct packed {
    logic [6:0]  mark_index;
    logic [6:0]  select_index;
    logic        candidate_read_enable;
    logic [6:0]  candidate_read_address;
    logic        tok_valid;
    logic [31:0] tok_data;
    logic [7:0]  next_position;
    logic        busy;
  } outputs_t;

  outputs_t original_outputs;
  outputs_t mutant_outputs;

  lzp_token_emitter original (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (1'b0),
    .traced_end             (traced_end),
    .mark_index             (original_outputs.mark_index),
    .mark_read              (mark_read),
    .select_index           (original_outputs.select_index),
    .select_read            (select_read),
    .candidate_read_enable  (original_outputs.candidate_read_enable),
    .candidate_read_address (original_outputs.candidate_read_address),
    .candidate_read_data    (candidate_read_data),
    .tok_valid              (original_outputs.tok_valid),
    .tok_data               (original_outputs.tok_data),
    .tok_ready              (tok_ready),
    .next_position          (original_outputs.next_position),
    .busy                   (original_outputs.busy)
  );

  lzp_token_emitter_mutant mutant (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (1'b0),
    .traced_end             (traced_end),
    .mark_index             (mutant_outputs.mark_index),
    .mark_read              (mark_read),
    .select_index           (mutant_outputs.select_index),
    .select_read            (select_read),
    .candidate_read_enable  (mutant_outputs.candidate_read_enable),
    .candidate_read_address (mutant_outputs.candidate_read_address),
    .candidate_read_data    (candidate_read_data),
    .tok_valid              (mutant_outputs.tok_valid),
    .tok_data               (mutant_outputs.tok_data),
    .tok_ready              (tok_ready),
    .next_position          (mutant_outputs.next_position),
    .busy                   (mutant_outputs.busy)
  );

  // both copies start in reset, from any power-up state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

`ifdef ENVIRONMENT
  // lane environment: no token spans more than WINDOW positions. Every window start carries a
  // start mark and the end of the traced windows counts as a start, so the walk meets a start
  // at least every WINDOW positions. token_span counts the positions of the open token that
  // were read before the current one.
  logic [5:0] token_span;
  logic       next_start;

  assign next_start = mark_read | (original_outputs.next_position + 8'd1 == traced_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      token_span <= '0;
    end else if (original_outputs.candidate_read_enable) begin
      token_span <= next_start ? '0 : token_span + 6'd1;
    end
  end

  always_comb begin
    if (started && !reset && original_outputs.candidate_read_enable && token_span == 6'(WINDOW - 1)) begin
      assume (next_start);
    end
  end
`endif

  // ports
  always_comb begin
    if (started) begin
      assert (original_outputs == mutant_outputs);
    end
  end

`ifdef LONGEST_TOKEN
  // a match of WINDOW positions still leaves
  always_comb begin
    if (started) begin
      cover (original_outputs.tok_valid && original_outputs.tok_data[31] && original_outputs.tok_data[21:16] == 6'(WINDOW));
    end
  end
`endif

  // the formal model of the clock gate passes every edge, so both copies must hold their
  // flops in every cycle that the gate would close
  typedef struct packed {
    logic [7:0]  next_position;
    logic        word_valid;
    logic        word_next_start;
    logic        word_select;
    logic        token_open;
    logic [5:0]  token_length;
    logic [15:0] token_offset;
    logic        tok_valid;
    logic [31:0] tok_data;
    logic        spare_valid;
    logic [31:0] spare_data;
  } state_t;

`define EMITTER_STATE(copy) { \
    copy.next_position, \
    copy.word_valid, \
    copy.word_next_start, \
    copy.word_select, \
    copy.token_open, \
    copy.token_length, \
    copy.token_offset, \
    copy.tok_valid, \
    copy.tok_data, \
    copy.spare_valid, \
    copy.spare_data \
  }

  state_t original_state;
  state_t mutant_state;
  state_t original_held;
  state_t mutant_held;
  logic   original_closed = 1'b0;
  logic   mutant_closed = 1'b0;

  assign original_state = `EMITTER_STATE(original);
  assign mutant_state = `EMITTER_STATE(mutant);

  always_ff @(posedge clk) begin
    original_held <= original_state;
    mutant_held <= mutant_state;
    original_closed <= started & ~original.emitter_enable;
    mutant_closed <= started & ~mutant.emitter_enable;
  end

  always_comb begin
    if (original_closed) begin
      assert (original_state == original_held);
    end
    if (mutant_closed) begin
      assert (mutant_state == mutant_held);
    end
  end

endmodule
