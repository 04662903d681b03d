module lzp_token_emitter
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [7:0]  traced_end,
  output logic [6:0]  token_index,
  input  logic        token_select,
  input  logic [5:0]  token_length,
  input  logic        token_last,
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
  logic        fetch_valid;
  logic        fetch_select;
  logic [5:0]  fetch_length;
  logic        fetch_last;
  logic        fetch_moves;
  logic        fetch_match;
  logic [15:0] fetch_offset;
  logic [31:0] fetch_word;

  logic        spare_valid;
  logic [31:0] spare_data;
  logic        output_free;

  assign available = next_position != traced_end;
  assign busy = fetch_valid | tok_valid | spare_valid;

  // clocked while a traced token is not yet sent
  assign emitter_enable = reset | available | busy;

  lzp_clock_gate u_emitter_gate (
    .clk         (clk),
    .enable      (emitter_enable),
    .test_enable (test_mode),
    .gated_clk   (emitter_clk)
  );

  // forward walk, one token a cycle
  assign fetch_moves = fetch_valid & ~spare_valid;
  assign issue = available & (~fetch_valid | fetch_moves);
  assign token_index = next_position[6:0];
  assign candidate_read_enable = issue;
  assign candidate_read_address = next_position[6:0];

  always_ff @(posedge emitter_clk) begin
    if (reset) begin
      next_position <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (issue) begin
        next_position <= next_position + 8'(token_length);
      end
      fetch_valid <= issue | (fetch_valid & ~fetch_moves);
    end
  end

  always_ff @(posedge emitter_clk) begin
    if (issue) begin
      fetch_select <= token_select;
      fetch_length <= token_length;
      fetch_last <= token_last;
    end
  end

  // token word, the candidate word stays on the SRAM output until the next read
  assign fetch_match = fetch_length != 6'd1;
  assign fetch_offset = fetch_select ? candidate_read_data[51:36] : candidate_read_data[29:14];

  always_comb begin
    fetch_word = '0;
    fetch_word[31] = fetch_match;
    fetch_word[30] = fetch_last;
    if (fetch_match) begin
      fetch_word[21:16] = fetch_length;
      fetch_word[15:0] = fetch_offset;
    end else begin
      fetch_word[7:0] = candidate_read_data[7:0];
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
      tok_valid <= spare_valid | fetch_moves;
      if (spare_valid) begin
        tok_data <= spare_data;
      end else if (fetch_moves) begin
        tok_data <= fetch_word;
      end else begin
        tok_data <= '0;
      end
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | fetch_moves;
    end
  end

  always_ff @(posedge emitter_clk) begin
    if (fetch_moves) begin
      spare_data <= fetch_word;
    end
  end

endmodule
