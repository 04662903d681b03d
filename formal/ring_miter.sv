module ring_miter
  import lzp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             head_valid,
  input  logic [15:0]      literal_price,
  input  logic [1:0][15:0] match_price,
  input  logic [1:0][5:0]  match_length,
  input  logic [1:0]       match_present,
  input  logic             window_last,
  input  logic             block_last
);

  typedef struct packed {
    logic       final_valid;
    logic [7:0] final_position;
    logic       final_select;
    logic [5:0] final_length;
    logic       final_forced;
  } outputs_t;

  outputs_t original_outputs;
  outputs_t mutant_outputs;

  lzp_cost_ring original (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .head_valid     (head_valid),
    .literal_price  (literal_price),
    .match_price    (match_price),
    .match_length   (match_length),
    .match_present  (match_present),
    .window_last    (window_last),
    .block_last     (block_last),
    .final_valid    (original_outputs.final_valid),
    .final_position (original_outputs.final_position),
    .final_select   (original_outputs.final_select),
    .final_length   (original_outputs.final_length),
    .final_forced   (original_outputs.final_forced)
  );

  lzp_cost_ring_mutant mutant (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .head_valid     (head_valid),
    .literal_price  (literal_price),
    .match_price    (match_price),
    .match_length   (match_length),
    .match_present  (match_present),
    .window_last    (window_last),
    .block_last     (block_last),
    .final_valid    (mutant_outputs.final_valid),
    .final_position (mutant_outputs.final_position),
    .final_select   (mutant_outputs.final_select),
    .final_length   (mutant_outputs.final_length),
    .final_forced   (mutant_outputs.final_forced)
  );

  typedef struct packed {
    logic [7:0]                head_position;
    logic [15:0]               head_cost;
    logic [WINDOW-1:1][15:0]   slot_cost;
    logic [WINDOW-1:1]         slot_select;
    logic [WINDOW-1:1][5:0]    slot_length;
    logic                      final_valid;
    logic                      final_select;
    logic [5:0]                final_length;
    logic                      final_forced;
    logic [1:0]                push_valid;
    logic [1:0]                landing_valid;
  } state_t;

  typedef struct packed {
    logic [1:0][15:0]          push_cost;
    logic [1:0][5:0]           push_length;
    logic [1:0][WINDOW-1:0]    push_target;
    logic [1:0][15:0]          landing_cost;
    logic [1:0][5:0]           landing_length;
    logic [1:0][WINDOW-1:0]    landing_target;
  } flight_t;

`define RING_STATE(copy) { \
    copy.head_position, \
    copy.head_cost, \
    copy.slot_cost, \
    copy.slot_select, \
    copy.slot_length, \
    copy.final_valid, \
    copy.final_select, \
    copy.final_length, \
    copy.final_forced, \
    copy.push_valid, \
    copy.landing_valid \
  }

`define RING_FLIGHT(copy) { \
    copy.push_cost, \
    copy.push_length, \
    copy.push_target, \
    copy.landing_cost, \
    copy.landing_length, \
    copy.landing_target \
  }

  state_t  original_state;
  state_t  mutant_state;
  flight_t original_flight;
  flight_t mutant_flight;

  assign original_state = `RING_STATE(original);
  assign mutant_state = `RING_STATE(mutant);
  assign original_flight = `RING_FLIGHT(original);
  assign mutant_flight = `RING_FLIGHT(mutant);

  // both copies power up alike and start in reset, because the final and push registers are
  // not reset and final_select, final_length and final_forced are ports
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (original_state == mutant_state);
      assume (original_flight == mutant_flight);
    end
  end

  // ports
  always_comb begin
    if (started) begin
      assert (original_outputs == mutant_outputs);
    end
  end

`ifdef LEMMAS
  // both copies hold the same state, a push's target bit names its length, and a landing is
  // at most one slot further on
  always_comb begin
    if (started) begin
      assert (original_state == mutant_state);
      assert (original_flight == mutant_flight);
      for (int i = 0; i < 2; i++) begin
        for (int slot = 0; slot < WINDOW; slot++) begin
          if (original.push_target[i][slot]) begin
            assert (slot >= MIN_MATCH_LENGTH - 1 && original.push_length[i] == 6'(slot + 1));
          end
          if (original.landing_valid[i] && original.landing_target[i][slot]) begin
            assert (original.landing_length[i] == 6'(slot + 1) || original.landing_length[i] == 6'(slot + 2));
          end
        end
      end
    end
  end
`endif

  // the formal model of the clock gate passes every edge, so both copies must hold their
  // flops in every cycle that the gate would close. The push and landing data are loaded on
  // every edge and only read under their valid bits, which are low while the gate is closed,
  // so they are left out.
  state_t original_held;
  state_t mutant_held;
  logic   original_closed = 1'b0;
  logic   mutant_closed = 1'b0;

  always_ff @(posedge clk) begin
    original_held <= original_state;
    mutant_held <= mutant_state;
    original_closed <= started & ~original.ring_enable;
    mutant_closed <= started & ~mutant.ring_enable;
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
