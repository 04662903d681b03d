module lzp_token_emitter
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [7:0]  traced_end,
  output logic [6:0]  mark_index,
  input  logic        mark_read,
  output logic [6:0]  select_index,
  input  logic        select_read,
  output logic        candidate_read_enable,
  output logic [6:0]  candidate_read_address,
  input  logic [63:0] candidate_read_data,
  output logic        tok_valid,
  output logic [31:0] tok_data,
  input  logic        tok_ready,
  output logic [7:0]  next_position,
  output logic        busy
);

  logic        emitter_clk;
  logic        emitter_enable;

  logic        available;
  logic        issue;
  logic [7:0]  following_position;

  logic        word_valid;
  logic        word_next_start;
  logic        word_select;
  logic        word_start;
  logic        word_moves;
  logic [15:0] word_offset;

  logic        token_open;
  logic [5:0]  token_length;
  logic [15:0] token_offset;
  logic        token_moves;
  logic [31:0] token_word;

  logic        spare_valid;
  logic [31:0] spare_data;
  logic        output_free;

  assign available = next_position != traced_end;
  assign busy = word_valid | token_open | tok_valid | spare_valid;

  // clocked while a traced position is not yet read or a token is not yet sent
  assign emitter_enable = reset | available | busy;

  lzp_clock_gate u_emitter_gate (
    .clk         (clk),
    .enable      (emitter_enable),
    .test_enable (test_mode),
    .gated_clk   (emitter_clk)
  );

  // forward walk, one position a cycle. The word of a position completes its token when the
  // next position is marked as a start or is the end of the traced windows, which is forced.
  assign word_start = ~token_open;
  assign token_moves = word_valid & word_next_start & ~spare_valid;
  assign word_moves = word_valid & (~word_next_start | ~spare_valid);
  assign issue = available & (~word_valid | word_moves);
  assign following_position = next_position + 8'd1;
  assign mark_index = following_position[6:0];
  assign select_index = next_position[6:0];
  assign candidate_read_enable = issue;
  assign candidate_read_address = next_position[6:0];

  always_ff @(posedge emitter_clk) begin
    if (reset) begin
      next_position <= '0;
      word_valid <= 1'b0;
      token_open <= 1'b0;
    end else begin
      if (issue) begin
        next_position <= following_position;
      end
      word_valid <= issue | (word_valid & ~word_moves);
      if (word_moves) begin
        token_open <= ~word_next_start;
      end
    end
  end

  always_ff @(posedge emitter_clk) begin
    if (issue) begin
      word_next_start <= mark_read | (following_position == traced_end);
      word_select <= select_read;
    end
  end

  // the token keeps its start's offset and counts its positions, the candidate word stays on
  // the SRAM output until the next read
  assign word_offset = word_select ? candidate_read_data[51:36] : candidate_read_data[29:14];

  always_ff @(posedge emitter_clk) begin
    if (word_moves) begin
      token_length <= word_start ? 6'd1 : token_length + 6'd1;
      if (word_start) begin
        token_offset <= word_offset;
      end
    end
  end

  // token word, a token that starts and ends on one position is a literal
  always_comb begin
    token_word = '0;
    token_word[31] = ~word_start;
    token_word[30] = candidate_read_data[52];
    if (word_start) begin
      token_word[7:0] = candidate_read_data[7:0];
    end else begin
      token_word[21:16] = token_length + 6'd1;
      token_word[15:0] = token_offset;
    end
  end

  // output skid buffer
  assign output_free = ~tok_valid | tok_ready;

  always_ff @(posedge emitter_clk) begin
    if (reset) begin
      tok_valid <= 1'b0;
      tok_data <= '0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      tok_valid <= spare_valid | token_moves;
      if (spare_valid) begin
        tok_data <= spare_data;
      end else if (token_moves) begin
        tok_data <= token_word;
      end else begin
        tok_data <= '0;
      end
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | token_moves;
    end
  end

  always_ff @(posedge emitter_clk) begin
    if (token_moves) begin
      spare_data <= token_word;
    end
  end

endmodule
