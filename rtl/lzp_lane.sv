module lzp_lane
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        cand_valid,
  input  logic [63:0] cand_data,
  output logic        cand_ready,
  output logic        tok_valid,
  output logic [31:0] tok_data,
  input  logic        tok_ready,
  input  logic        enable,
  input  logic        swap_arm,
  input  logic        lit_write,
  input  logic [5:0]  lit_word,
  input  logic [63:0] lit_data,
  input  logic        len_write,
  input  logic [5:0]  len_index,
  input  logic        bkt_write,
  input  logic [3:0]  bkt_index,
  input  logic [15:0] price_data,
  input  logic [5:0]  len_read_index,
  output logic [15:0] len_read_data,
  input  logic [3:0]  bkt_read_index,
  output logic [15:0] bkt_read_data,
  output logic        idle,
  output logic        bank,
  output logic        armed,
  output logic        input_error
);

  logic              packer_drained;
  logic [7:0]        packer_position;
  logic              price_read_enable;
  logic [6:0]        price_read_address;
  logic [63:0]       price_word;
  logic              candidate_write_enable;
  logic [6:0]        candidate_write_address;
  logic [63:0]       candidate_write_data;
  logic              candidate_read_enable;
  logic [6:0]        candidate_read_address;
  logic [63:0]       candidate_read_data;

  logic              word_valid;
  logic [1:0]        byte_select;
  logic [1:0][5:0]   word_match_length;
  logic [1:0]        word_match_present;
  logic [1:0][3:0]   word_match_bucket;
  logic              word_window_last;
  logic              word_block_last;

  logic              head_valid;
  logic [15:0]       head_literal_price;
  logic [1:0][15:0]  head_match_price;
  logic [1:0][5:0]   head_match_length;
  logic [1:0]        head_match_present;
  logic              head_window_last;
  logic              head_block_last;

  logic              final_valid;
  logic [7:0]        final_position;
  logic              final_select;
  logic [5:0]        final_length;
  logic              final_forced;

  logic [7:0]        traced_end;
  logic [6:0]        mark_index;
  logic              mark_read;
  logic [6:0]        select_index;
  logic              select_read;
  logic [7:0]        emitter_position;
  logic              emitter_busy;

  lzp_input_packer u_packer (
    .clk                     (clk),
    .reset                   (reset),
    .cand_valid              (cand_valid),
    .cand_data               (cand_data),
    .cand_ready              (cand_ready),
    .enable                  (enable),
    .swap_arm                (swap_arm),
    .idle                    (idle),
    .oldest_unsent           (emitter_position),
    .bank                    (bank),
    .armed                   (armed),
    .drained                 (packer_drained),
    .next_position           (packer_position),
    .price_read_enable       (price_read_enable),
    .price_read_address      (price_read_address),
    .candidate_write_enable  (candidate_write_enable),
    .candidate_write_address (candidate_write_address),
    .candidate_write_data    (candidate_write_data),
    .word_valid              (word_valid),
    .byte_select             (byte_select),
    .match_length            (word_match_length),
    .match_present           (word_match_present),
    .match_bucket            (word_match_bucket),
    .window_last             (word_window_last),
    .block_last              (word_block_last),
    .input_error             (input_error)
  );

  // literal prices, read from the current bank, loaded into the other one
  lzp_sram_2p_128x64 u_price_memory (
    .clk           (clk),
    .read_enable   (price_read_enable),
    .read_address  (price_read_address),
    .read_data     (price_word),
    .write_enable  (lit_write),
    .write_address ({~bank, lit_word}),
    .write_data    (lit_data)
  );

  lzp_sram_2p_128x64 u_candidate_memory (
    .clk           (clk),
    .read_enable   (candidate_read_enable),
    .read_address  (candidate_read_address),
    .read_data     (candidate_read_data),
    .write_enable  (candidate_write_enable),
    .write_address (candidate_write_address),
    .write_data    (candidate_write_data)
  );

  lzp_pricing u_pricing (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .word_valid         (word_valid),
    .byte_select        (byte_select),
    .match_length       (word_match_length),
    .match_present      (word_match_present),
    .match_bucket       (word_match_bucket),
    .window_last        (word_window_last),
    .block_last         (word_block_last),
    .price_word         (price_word),
    .len_write          (len_write),
    .len_index          (len_index),
    .bkt_write          (bkt_write),
    .bkt_index          (bkt_index),
    .price_data         (price_data),
    .len_read_index     (len_read_index),
    .len_read_data      (len_read_data),
    .bkt_read_index     (bkt_read_index),
    .bkt_read_data      (bkt_read_data),
    .head_valid         (head_valid),
    .head_literal_price (head_literal_price),
    .head_match_price   (head_match_price),
    .head_match_length  (head_match_length),
    .head_match_present (head_match_present),
    .head_window_last   (head_window_last),
    .head_block_last    (head_block_last)
  );

  lzp_cost_ring u_ring (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .literal_price   (head_literal_price),
    .match_price     (head_match_price),
    .match_length    (head_match_length),
    .match_present   (head_match_present),
    .window_last     (head_window_last),
    .block_last      (head_block_last),
    .final_valid     (final_valid),
    .final_position  (final_position),
    .final_select    (final_select),
    .final_length    (final_length),
    .final_forced    (final_forced)
  );

  lzp_traceback u_traceback (
    .clk               (clk),
    .reset             (reset),
    .final_valid       (final_valid),
    .final_position    (final_position),
    .final_select      (final_select),
    .final_length      (final_length),
    .final_forced      (final_forced),
    .oldest_unsent     (emitter_position),
    .mark_index        (mark_index),
    .mark_read         (mark_read),
    .select_index      (select_index),
    .select_read       (select_read),
    .traced_end        (traced_end)
  );

  lzp_token_emitter u_emitter (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (test_mode),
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

  // idle once disabled, drained and every token sent
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~enable & packer_drained & (emitter_position == packer_position) & ~emitter_busy;
    end
  end

endmodule
