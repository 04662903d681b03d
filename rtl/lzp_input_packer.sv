module lzp_input_packer
  import lzp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 cand_valid,
  input  logic [63:0]          cand_data,
  output logic                 cand_ready,
  input  logic                 enable,
  input  logic                 swap_arm,
  input  logic                 idle,
  input  logic [7:0]           oldest_unsent,
  output logic                 bank,
  output logic                 armed,
  output logic                 drained,
  output logic [7:0]           next_position,
  output logic                 price_read_enable,
  output logic [6:0]           price_read_address,
  output logic                 candidate_write_enable,
  output logic [6:0]           candidate_write_address,
  output logic [63:0]          candidate_write_data,
  output logic                 word_valid,
  output logic [1:0]           byte_select,
  output logic [1:0][5:0]      match_length,
  output logic [1:0]           match_present,
  output logic [1:0][3:0]      match_bucket,
  output logic                 window_last,
  output logic                 block_last,
  output logic                 input_error
);

  logic                 take_in;
  logic                 take_out;
  logic                 room;
  logic [7:0]           backlog;

  logic                 front_valid;
  logic [52:0]          front_word;
  logic                 front_swap;
  logic                 spare_valid;
  logic [52:0]          spare_word;
  logic                 spare_swap;
  logic                 front_free;
  logic                 front_valid_next;
  logic                 spare_valid_next;
  logic                 block_open;
  logic                 block_open_next;
  logic                 swap_in;
  logic                 swap_tagged;
  logic                 swap_at_read;
  logic                 swap_at_idle;

  logic [5:0]           window_offset;
  logic [6:0]           window_room;
  logic [1:0][5:0]      length_field;
  logic [1:0][15:0]     offset_field;
  logic [1:0][5:0]      length_truncated;
  logic [1:0][3:0]      bucket;
  logic [1:0]           present;

  logic [5:0]           reach;
  logic [5:0]           reach_carried;
  logic [1:0][5:0]      reach_match;
  logic [5:0]           reach_pair;
  logic [5:0]           reach_word;

  // link skid buffer
  assign take_in = cand_valid & cand_ready;
  assign backlog = next_position - oldest_unsent;
  assign room = ~backlog[7];
  assign take_out = front_valid & room & ~reset;
  assign front_free = ~front_valid | take_out;
  assign front_valid_next = front_free ? (spare_valid | take_in) : 1'b1;
  assign spare_valid_next = front_free ? (spare_valid & take_in) : (spare_valid | take_in);
  assign block_open_next = take_in ? ~cand_data[52] : block_open;

  // the first last-byte word taken after a swap is armed carries the swap to its price read
  assign swap_in = cand_data[52] & armed & ~swap_tagged;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      spare_valid <= 1'b0;
      block_open <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      spare_valid <= spare_valid_next;
      block_open <= block_open_next;
      cand_ready <= (enable | block_open_next) & ~(front_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (front_free & (spare_valid | take_in)) begin
      front_word <= spare_valid ? spare_word : cand_data[52:0];
      front_swap <= spare_valid ? spare_swap : swap_in;
    end
    if (take_in) begin
      spare_word <= cand_data[52:0];
      spare_swap <= swap_in;
    end
  end

  assign drained = ~block_open & ~front_valid & ~spare_valid;

  // price bank and swap
  assign swap_at_read = take_out & front_swap;
  assign swap_at_idle = idle & (armed | swap_arm);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank <= 1'b0;
      armed <= 1'b0;
      swap_tagged <= 1'b0;
    end else begin
      if (swap_at_read | swap_at_idle) begin
        bank <= ~bank;
        armed <= 1'b0;
      end else if (swap_arm) begin
        armed <= 1'b1;
      end
      if (swap_at_read) begin
        swap_tagged <= 1'b0;
      end else if (take_in & swap_in) begin
        swap_tagged <= 1'b1;
      end
    end
  end

  // P1: memory accesses
  assign price_read_enable = take_out;
  assign price_read_address = {bank, front_word[7:2]};
  assign candidate_write_enable = take_out;
  assign candidate_write_address = next_position[6:0];
  assign candidate_write_data = {11'd0, front_word};

  // P1: window position and truncation
  assign window_room = 7'(WINDOW) - 7'(window_offset);
  assign length_field[0] = front_word[13:8];
  assign offset_field[0] = front_word[29:14];
  assign length_field[1] = front_word[35:30];
  assign offset_field[1] = front_word[51:36];

  for (genvar i = 0; i < 2; i++) begin : candidate_unpack
    logic [15:0] offset;
    logic [3:0]  most_significant;

    assign offset = offset_field[i];

    always_comb begin
      most_significant = '0;
      for (int b = 0; b < 16; b++) begin
        if (offset[b]) begin
          most_significant = 4'(b);
        end
      end
    end

    assign length_truncated[i] = (7'(length_field[i]) > window_room) ? window_room[5:0] : length_field[i];
    assign present[i] = (length_truncated[i] >= 6'(MIN_MATCH_LENGTH)) & (offset != '0);
    assign bucket[i] = most_significant;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_position <= '0;
      window_offset <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= take_out;
      if (take_out) begin
        next_position <= next_position + 8'd1;
        if (front_word[52] | (window_offset == 6'(WINDOW - 1))) begin
          window_offset <= '0;
        end else begin
          window_offset <= window_offset + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    byte_select <= front_word[1:0];
    match_length <= length_truncated;
    match_present <= present;
    match_bucket <= bucket;
    window_last <= window_offset == 6'(WINDOW - 1);
    block_last <= front_word[52];
  end

  // furthest match target of the block, counted from the current word. A match that ends
  // beyond the block's end position is dropped there, and the block is reported once.
  assign reach_carried = (reach == '0) ? '0 : reach - 6'd1;

  assign reach_match[0] = match_present[0] ? match_length[0] : '0;
  assign reach_match[1] = match_present[1] ? match_length[1] : '0;

  assign reach_pair = (reach_match[0] > reach_match[1]) ? reach_match[0] : reach_match[1];
  assign reach_word = (reach_pair > reach_carried) ? reach_pair : reach_carried;

  always_ff @(posedge clk) begin
    if (reset) begin
      reach <= '0;
      input_error <= 1'b0;
    end else begin
      input_error <= word_valid & block_last & (reach_word > 6'd1);
      if (word_valid) begin
        reach <= block_last ? '0 : reach_word;
      end
    end
  end

endmodule
