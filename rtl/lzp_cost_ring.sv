module lzp_cost_ring
  import lzp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,
  input  logic                 head_valid,
  input  logic [15:0]          literal_price,
  input  logic [1:0][15:0]     match_price,
  input  logic [1:0][5:0]      match_length,
  input  logic [1:0]           match_present,
  input  logic                 window_last,
  input  logic                 block_last,
  output logic                 final_valid,
  output logic [7:0]           final_position,
  output logic                 final_select,
  output logic [5:0]           final_length,
  output logic                 final_forced
);

  // the word at H always steps the ring, so a push target is counted from the next head and
  // never exceeds WINDOW - 1. Slot 0 is the head, slots 1 to WINDOW - 1 hold tentative costs.
  logic                        ring_clk;
  logic                        ring_enable;

  logic [7:0]                  head_position;
  logic [15:0]                 head_cost;
  logic [WINDOW-1:1][15:0]     slot_cost;
  logic [WINDOW-1:1]           slot_select;
  logic [WINDOW-1:1][5:0]      slot_length;

  logic                        forced_next;
  logic                        forced_step;

  logic [16:0]                 literal_sum;
  logic [15:0]                 literal_cost;
  logic                        literal_wins;

  logic [1:0][16:0]            push_sum;
  logic [1:0][WINDOW-1:0]      push_target_next;
  logic [1:0]                  push_valid;
  logic [1:0][15:0]            push_cost;
  logic [1:0][5:0]             push_length;
  logic [1:0][WINDOW-1:0]      push_target;

  logic [1:0]                  landing_valid;
  logic [1:0][15:0]            landing_cost;
  logic [1:0][5:0]             landing_length;
  logic [1:0][WINDOW-1:0]      landing_target;

  logic [WINDOW:1][15:0]       merged_cost;
  logic [WINDOW:1]             merged_select;
  logic [WINDOW:1][5:0]        merged_length;

  assign forced_next = window_last | block_last;
  assign forced_step = head_valid & forced_next;

  // clocked while a word is at H or a push or survivor is in flight
  assign ring_enable = reset | head_valid | (|push_valid) | (|landing_valid) | final_valid;

  lzp_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  // head loop
  assign literal_sum = {1'b0, head_cost} + {1'b0, literal_price};
  assign literal_cost = literal_sum[15:0] | {16{literal_sum[16]}};
  assign literal_wins = literal_cost < slot_cost[1];

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      head_cost <= '0;
    end else if (forced_step) begin
      head_cost <= '0;
    end else if (head_valid) begin
      head_cost <= literal_wins ? literal_cost : slot_cost[1];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      head_position <= '0;
    end else if (head_valid) begin
      head_position <= head_position + 8'd1;
    end
  end

  // survivor of the new head
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= head_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (head_valid) begin
      final_select <= literal_wins ? 1'b0 : slot_select[1];
      final_length <= literal_wins ? 6'd1 : slot_length[1];
      final_forced <= forced_next;
    end
  end

  assign final_position = head_position;

  // push costs and targets
  for (genvar i = 0; i < 2; i++) begin : candidate_push
    assign push_sum[i] = {1'b0, head_cost} + {1'b0, match_price[i]};

    for (genvar slot = 0; slot < WINDOW; slot++) begin : target_decode
      assign push_target_next[i][slot] = (slot >= MIN_MATCH_LENGTH - 1) && (match_length[i] == 6'(slot + 1));
    end

    // a push from the last word before a forced position runs past it and is dropped
    always_ff @(posedge ring_clk) begin
      if (reset) begin
        push_valid[i] <= 1'b0;
        landing_valid[i] <= 1'b0;
      end else begin
        push_valid[i] <= head_valid & match_present[i] & ~forced_next;
        landing_valid[i] <= push_valid[i] & ~forced_step;
      end
    end

    always_ff @(posedge ring_clk) begin
      push_cost[i] <= push_sum[i][15:0] | {16{push_sum[i][16]}};
      push_length[i] <= match_length[i];
      push_target[i] <= push_target_next[i];
      landing_cost[i] <= push_cost[i];
      landing_length[i] <= push_length[i];
      landing_target[i] <= head_valid ? (push_target[i] >> 1) : push_target[i];
    end
  end

  // landing, pushes never reach slot 1 because a match is at least 4 long
  assign merged_cost[1] = slot_cost[1];
  assign merged_select[1] = slot_select[1];
  assign merged_length[1] = slot_length[1];

  for (genvar slot = 2; slot < WINDOW; slot++) begin : slot_landing
    logic        hit_first;
    logic        hit_second;
    logic [15:0] incoming_cost;
    logic [5:0]  incoming_length;
    logic        replace;

    assign hit_first = landing_valid[0] & landing_target[0][slot];
    assign hit_second = landing_valid[1] & landing_target[1][slot];
    assign incoming_cost = hit_first ? landing_cost[0] : landing_cost[1];
    assign incoming_length = hit_first ? landing_length[0] : landing_length[1];
    assign replace = (hit_first | hit_second) & (incoming_cost < slot_cost[slot]);
    assign merged_cost[slot] = replace ? incoming_cost : slot_cost[slot];
    assign merged_select[slot] = replace ? ~hit_first : slot_select[slot];
    assign merged_length[slot] = replace ? incoming_length : slot_length[slot];
  end

  assign merged_cost[WINDOW] = COST_EMPTY;
  assign merged_select[WINDOW] = 1'b0;
  assign merged_length[WINDOW] = 6'd1;

  // shift on a step, empty every slot when a forced position becomes the head
  always_ff @(posedge ring_clk) begin
    if (reset | forced_step) begin
      slot_cost <= {(WINDOW - 1){COST_EMPTY}};
      slot_select <= '0;
      slot_length <= {(WINDOW - 1){6'd1}};
    end else if (head_valid) begin
      slot_cost <= merged_cost[WINDOW:2];
      slot_select <= merged_select[WINDOW:2];
      slot_length <= merged_length[WINDOW:2];
    end else begin
      slot_cost <= merged_cost[WINDOW-1:1];
      slot_select <= merged_select[WINDOW-1:1];
      slot_length <= merged_length[WINDOW-1:1];
    end
  end

endmodule
