module lzp_traceback
  import lzp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        final_valid,
  input  logic [7:0]  final_position,
  input  logic        final_select,
  input  logic [5:0]  final_length,
  input  logic        final_forced,
  input  logic        final_block_end,
  input  logic [7:0]  oldest_unsent,
  input  logic [6:0]  token_read_index,
  output logic        token_read_select,
  output logic [5:0]  token_read_length,
  output logic        token_read_last,
  output logic [7:0]  traced_end
);

  // survivor store, indexed by position modulo 64, holds the predecessor position
  logic [63:0]            survivor_select;
  logic [63:0][5:0]       survivor_source;
  logic [63:0]            survivor_block_end;

  // a forced entry links to the next forced position once that one is final
  logic [63:0]            link_valid;
  logic [63:0][5:0]       link_length;
  logic [7:0]             last_forced;
  logic                   linked;
  logic                   next_found;
  logic [7:0]             next_end;
  logic                   after_found;
  logic [7:0]             after_end;

  logic [5:0]             write_index;
  logic [5:0]             write_source;

  logic                   tracing;
  logic [5:0]             cursor;
  logic [7:0]             window_start;
  logic [7:0]             window_end;

  logic                   first_select;
  logic [5:0]             first_source;
  logic                   first_block_end;
  logic                   first_done;
  logic                   second_select;
  logic [5:0]             second_source;
  logic                   second_done;
  logic                   finishing;
  logic                   start;

  logic                   first_token_valid;
  logic [5:0]             first_token_start;
  logic                   first_token_select;
  logic [5:0]             first_token_length;
  logic                   first_token_last;
  logic                   second_token_valid;
  logic [5:0]             second_token_start;
  logic                   second_token_select;
  logic [5:0]             second_token_length;
  logic                   token_window_done;
  logic [7:0]             token_window_start;
  logic [7:0]             token_window_end;
  logic [7:0]             first_token_position;
  logic [7:0]             second_token_position;

  logic [127:0]           token_select;
  logic [127:0][5:0]      token_length;
  logic [127:0]           token_last;

  logic [1:0]             end_age;
  logic [7:0]             survivor_span;
  logic [7:0]             first_token_backlog;
  logic [7:0]             second_token_backlog;

  // survivor write
  assign write_index = final_position[5:0];
  assign write_source = final_position[5:0] - final_length;

  always_ff @(posedge clk) begin
    if (final_valid) begin
      survivor_select[write_index] <= final_select;
      survivor_source[write_index] <= write_source;
      survivor_block_end[write_index] <= final_block_end;
    end
  end

  // window links
  assign linked = final_valid & final_forced;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= '0;
      last_forced <= '0;
    end else begin
      if (linked) begin
        link_valid[last_forced[5:0]] <= 1'b1;
        last_forced <= final_position;
      end
      if (start) begin
        link_valid[window_end[5:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (linked) begin
      link_length[last_forced[5:0]] <= 6'(final_position - last_forced);
    end
  end

  // the end of the window after window_end is kept in a register, so a trace can start from
  // flops. At a start it is reloaded from the link of the new window_end, or from the link
  // being written in the same cycle.
  assign after_found = link_valid[next_end[5:0]];
  assign after_end = next_end + 8'(link_length[next_end[5:0]]);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_found <= 1'b0;
      next_end <= '0;
    end else if (start) begin
      if (linked & (last_forced == next_end)) begin
        next_found <= 1'b1;
        next_end <= final_position;
      end else begin
        next_found <= after_found;
        next_end <= after_end;
      end
    end else if (linked & (last_forced == window_end)) begin
      next_found <= 1'b1;
      next_end <= final_position;
    end
  end

  // two steps a cycle
  assign first_select = survivor_select[cursor];
  assign first_source = survivor_source[cursor];
  assign first_block_end = survivor_block_end[cursor];
  assign first_done = first_source == window_start[5:0];
  assign second_select = survivor_select[first_source];
  assign second_source = survivor_source[first_source];
  assign second_done = second_source == window_start[5:0];
  assign finishing = tracing & (first_done | second_done);

  // next window, it starts in the cycle after the previous one ends
  assign start = (~tracing | finishing) & next_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracing <= 1'b0;
      window_start <= '0;
      window_end <= '0;
    end else begin
      if (start) begin
        tracing <= 1'b1;
        window_start <= window_end;
        window_end <= next_end;
      end else if (finishing) begin
        tracing <= 1'b0;
        window_start <= window_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cursor <= next_end[5:0];
    end else if (tracing) begin
      cursor <= second_source;
    end
  end

  // tokens of the two steps
  always_ff @(posedge clk) begin
    if (reset) begin
      first_token_valid <= 1'b0;
      second_token_valid <= 1'b0;
      token_window_done <= 1'b0;
    end else begin
      first_token_valid <= tracing;
      second_token_valid <= tracing & ~first_done;
      token_window_done <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    first_token_start <= first_source;
    first_token_select <= first_select;
    first_token_length <= cursor - first_source;
    first_token_last <= first_block_end;
    second_token_start <= second_source;
    second_token_select <= second_select;
    second_token_length <= first_source - second_source;
    token_window_start <= window_start;
    token_window_end <= window_end;
  end

  // token store, indexed by position modulo 128
  assign first_token_position = token_window_start + 8'(6'(first_token_start - token_window_start[5:0]));
  assign second_token_position = token_window_start + 8'(6'(second_token_start - token_window_start[5:0]));

  always_ff @(posedge clk) begin
    if (first_token_valid) begin
      token_select[first_token_position[6:0]] <= first_token_select;
      token_length[first_token_position[6:0]] <= first_token_length;
      token_last[first_token_position[6:0]] <= first_token_last;
    end
    if (second_token_valid) begin
      token_select[second_token_position[6:0]] <= second_token_select;
      token_length[second_token_position[6:0]] <= second_token_length;
      token_last[second_token_position[6:0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      traced_end <= '0;
    end else if (token_window_done) begin
      traced_end <= token_window_end;
    end
  end

  assign token_read_select = token_select[token_read_index];
  assign token_read_length = token_length[token_read_index];
  assign token_read_last = token_last[token_read_index];

  // checks: survivors kept until traced, first read of an idle trace within 3 cycles of its
  // forced position becoming final, tokens kept until sent
  always_ff @(posedge clk) begin
    if (reset | (final_valid & final_forced)) begin
      end_age <= '0;
    end else if (end_age != 2'd3) begin
      end_age <= end_age + 2'd1;
    end
  end

  assign survivor_span = final_position - window_start;
  assign first_token_backlog = first_token_position - oldest_unsent;
  assign second_token_backlog = second_token_position - oldest_unsent;

  always_ff @(posedge clk) begin
    if (!reset && final_valid) begin
      assert (survivor_span <= 8'd64);
    end
    if (!reset && start && !tracing) begin
      assert (next_end == last_forced && end_age == 2'd0);
    end
    if (!reset && first_token_valid) begin
      assert (!first_token_backlog[7]);
    end
    if (!reset && second_token_valid) begin
      assert (!second_token_backlog[7]);
    end
  end

endmodule
