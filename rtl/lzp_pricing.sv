module lzp_pricing
  import lzp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,
  input  logic                 word_valid,
  input  logic [1:0]           byte_select,
  input  logic [1:0][5:0]      match_length,
  input  logic [1:0]           match_present,
  input  logic [1:0][3:0]      match_bucket,
  input  logic                 window_last,
  input  logic                 block_last,
  input  logic [63:0]          price_word,
  input  logic                 len_write,
  input  logic [5:0]           len_index,
  input  logic                 bkt_write,
  input  logic [3:0]           bkt_index,
  input  logic [15:0]          price_data,
  input  logic [5:0]           len_read_index,
  output logic [15:0]          len_read_data,
  input  logic [3:0]           bkt_read_index,
  output logic [15:0]          bkt_read_data,
  output logic                 head_valid,
  output logic [15:0]          head_literal_price,
  output logic [1:0][15:0]     head_match_price,
  output logic [1:0][5:0]      head_match_length,
  output logic [1:0]           head_match_present,
  output logic                 head_window_last,
  output logic                 head_block_last
);

  logic                                   pricing_clk;
  logic                                   pricing_enable;

  logic [WINDOW:MIN_MATCH_LENGTH][15:0]   length_price;
  logic [15:0][15:0]                      bucket_price;

  logic [15:0]                            literal_selected;
  logic [1:0][15:0]                       length_selected;
  logic [1:0][15:0]                       bucket_selected;

  logic                                   priced_valid;
  logic [15:0]                            priced_literal;
  logic [1:0][15:0]                       priced_length;
  logic [1:0][15:0]                       priced_bucket;
  logic [1:0][5:0]                        priced_match_length;
  logic [1:0]                             priced_match_present;
  logic                                   priced_window_last;
  logic                                   priced_block_last;

  logic [1:0][16:0]                       match_sum;
  logic [1:0][15:0]                       match_total;
  logic                                   same_target;
  logic                                   second_cheaper;

  // price tables, each entry clocked only by its own write
  for (genvar length = MIN_MATCH_LENGTH; length <= WINDOW; length++) begin : length_entry
    logic entry_clk;
    logic [15:0] price;

    lzp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset | (len_write & (len_index == 6'(length)))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        price <= '0;
      end else begin
        price <= price_data;
      end
    end

    assign length_price[length] = price;
  end

  for (genvar bucket = 0; bucket < 16; bucket++) begin : bucket_entry
    logic entry_clk;
    logic [15:0] price;

    lzp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset | (bkt_write & (bkt_index == 4'(bucket)))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        price <= '0;
      end else begin
        price <= price_data;
      end
    end

    assign bucket_price[bucket] = price;
  end

  // register read-back
  always_comb begin
    len_read_data = '0;
    for (int length = MIN_MATCH_LENGTH; length <= WINDOW; length++) begin
      len_read_data = len_read_data | ({16{len_read_index == 6'(length)}} & length_price[length]);
    end
  end

  assign bkt_read_data = bucket_price[bkt_read_index];

  // clocked while any stage holds a word
  assign pricing_enable = reset | word_valid | priced_valid | head_valid;

  lzp_clock_gate u_pricing_gate (
    .clk         (clk),
    .enable      (pricing_enable),
    .test_enable (test_mode),
    .gated_clk   (pricing_clk)
  );

  // P2: table look-up
  always_comb begin
    case (byte_select)
      2'd0: literal_selected = price_word[15:0];
      2'd1: literal_selected = price_word[31:16];
      2'd2: literal_selected = price_word[47:32];
      default: literal_selected = price_word[63:48];
    endcase
  end

  for (genvar i = 0; i < 2; i++) begin : candidate_lookup
    logic [5:0]  length;
    logic [15:0] selected;

    assign length = match_length[i];

    always_comb begin
      selected = '0;
      for (int entry = MIN_MATCH_LENGTH; entry <= WINDOW; entry++) begin
        selected = selected | ({16{length == 6'(entry)}} & length_price[entry]);
      end
    end

    assign length_selected[i] = selected;
    assign bucket_selected[i] = bucket_price[match_bucket[i]];
  end

  always_ff @(posedge pricing_clk) begin
    if (reset) begin
      priced_valid <= 1'b0;
    end else begin
      priced_valid <= word_valid;
    end
  end

  always_ff @(posedge pricing_clk) begin
    priced_literal <= literal_selected;
    priced_length <= length_selected;
    priced_bucket <= bucket_selected;
    priced_match_length <= match_length;
    priced_match_present <= match_present;
    priced_window_last <= window_last;
    priced_block_last <= block_last;
  end

  // P3: match prices and merge of equal targets
  for (genvar i = 0; i < 2; i++) begin : candidate_sum
    assign match_sum[i] = {1'b0, priced_length[i]} + {1'b0, priced_bucket[i]};
    assign match_total[i] = match_sum[i][15:0] | {16{match_sum[i][16]}};
  end

  assign same_target = (&priced_match_present) & (priced_match_length[0] == priced_match_length[1]);
  assign second_cheaper = match_total[1] < match_total[0];

  always_ff @(posedge pricing_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= priced_valid;
    end
  end

  always_ff @(posedge pricing_clk) begin
    head_literal_price <= priced_literal;
    head_match_price <= match_total;
    head_match_length <= priced_match_length;
    head_match_present[0] <= priced_match_present[0] & ~(same_target & second_cheaper);
    head_match_present[1] <= priced_match_present[1] & ~(same_target & ~second_cheaper);
    head_window_last <= priced_window_last;
    head_block_last <= priced_block_last;
  end

endmodule
