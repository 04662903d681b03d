module miter_bench;

  typedef struct packed {
    logic       reset;
    logic       final_valid;
    logic [7:0] final_position;
    logic       final_select;
    logic [5:0] final_length;
    logic       final_forced;
    logic       final_block_end;
    logic [7:0] oldest_unsent;
    logic [6:0] token_read_index;
  } stimulus_t;

  logic       clk = 1'b0;
  stimulus_t  stimulus = '{reset: 1'b1, final_length: 6'd1, default: '0};
  stimulus_t  next;
  logic       reset;
  logic       final_valid;
  logic [7:0] final_position;
  logic       final_select;
  logic [5:0] final_length;
  logic       final_forced;
  logic       final_block_end;
  logic [7:0] oldest_unsent;
  logic [6:0] token_read_index;

  // one assignment, so the miter's assumptions never see half of a cycle's inputs
  assign {reset, final_valid, final_position, final_select, final_length, final_forced, final_block_end,
          oldest_unsent, token_read_index} = stimulus;

  traceback_miter miter (.*);

  always #5 clk = ~clk;

  int unsigned seed;
  int unsigned cycles;
  int          valid_rate;
  int          forced_rate;
  logic [7:0]  position;
  logic [7:0]  forced;
  int unsigned starts;
  int unsigned differences;
  int unsigned longest_lag;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400000;
    end
    void'($urandom(seed));
    valid_rate = 90;
    forced_rate = 8;
    position = '0;
    forced = '0;
    starts = 0;
    differences = 0;
    longest_lag = 0;
  end

  // inputs as the cost ring drives them, with a rare reset at a random point
  always @(posedge clk) begin
    automatic logic       valid;
    automatic logic       force_now;
    automatic logic [7:0] span;
    automatic logic [5:0] length;

    if ($time > 20) begin
      if ($urandom_range(0, 19999) == 0) begin
        valid_rate = 50 + $urandom_range(0, 50);
        forced_rate = 1 + $urandom_range(0, 30);
      end

      valid = $urandom_range(0, 99) < valid_rate;
      span = position + 8'(valid) - forced;
      force_now = span == 8'(lzp_pkg::WINDOW) || $urandom_range(0, 99) < forced_rate;
      case ($urandom_range(0, 3))
        0, 1: length = 6'd1;
        2: length = 6'(span);
        default: length = 6'($urandom_range(1, span));
      endcase
      if (span == 0) begin
        length = 6'd1;
      end

      next = '{reset: 1'b0, final_valid: valid, final_position: position + 8'(valid), final_forced: force_now,
               final_length: length, default: '0};
      if (valid) begin
        position = position + 8'd1;
        if (force_now) begin
          forced = position;
        end
      end

      // inputs are free during a reset
      if ($urandom_range(0, 9999) == 0) begin
        next = stimulus_t'({$urandom, $urandom});
        next.reset = 1'b1;
        position = '0;
        forced = '0;
      end

      // the unit's own token checks want the emitter behind every traced position
      next.final_select = 1'($urandom);
      next.final_block_end = 1'($urandom);
      next.oldest_unsent = position - 8'd100;
      next.token_read_index = 7'($urandom);
      stimulus <= next;
    end
  end

  always @(posedge clk) begin
    if (!reset && miter.original.start) begin
      starts <= starts + 1;
    end
    if (miter.original.link_length != miter.mutant.link_length) begin
      differences <= differences + 1;
    end
    if (miter.original.tracing && int'(miter.trace_lag) > longest_lag) begin
      longest_lag <= int'(miter.trace_lag);
    end
    if ($time / 10 >= 64'(cycles)) begin
      $display("miter bench: seed %0d, %0d cycles, %0d window starts, link_length differing in %0d cycles, largest trace lag %0d",
               seed, cycles, starts, differences, longest_lag);
      $finish;
    end
  end

endmodule
