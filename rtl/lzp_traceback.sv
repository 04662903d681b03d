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
  input  logic [7:0]  oldest_unsent,
  input  logic [6:0]  mark_index,
  output logic        mark_read,
  input  logic [6:0]  select_index,
  output logic        select_read,
  output logic [7:0]  traced_end
);

  localparam int QUEUE_POINTER_BITS = $clog2(END_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(END_QUEUE_DEPTH + 1);

  // survivor store, indexed by position modulo 64, holds the predecessor position
  logic [63:0]            survivor_select;
  logic [63:0][5:0]       survivor_source;

  logic [5:0]             write_index;
  logic [5:0]             write_source;

  // window ends that are final and not yet traced, modulo 64
  logic [END_QUEUE_DEPTH-1:0][5:0] end_queue;
  logic [QUEUE_POINTER_BITS-1:0]   queue_write;
  logic [QUEUE_POINTER_BITS-1:0]   queue_read;
  logic [QUEUE_COUNT_BITS-1:0]     queue_count;
  logic                            queue_push;
  logic                            waiting;
  logic [5:0]                      queue_head;
  logic [7:0]                      next_end;

  logic                   tracing;
  logic [5:0]             cursor;
  logic [7:0]             window_start;
  logic [7:0]             window_end;

  logic                   first_select;
  logic [5:0]             first_source;
  logic                   first_done;
  logic                   second_select;
  logic [5:0]             second_source;
  logic                   second_done;
  logic                   finishing;
  logic                   start;

  logic                   first_token_valid;
  logic [5:0]             first_token_start;
  logic                   first_token_select;
  logic                   second_token_valid;
  logic [5:0]             second_token_start;
  logic                   second_token_select;
  logic                   token_window_done;
  logic [7:0]             token_window_start;
  logic [7:0]             token_window_end;
  logic [7:0]             first_token_position;
  logic [7:0]             second_token_position;

  // token store, indexed by position modulo 128
  logic [127:0]           token_mark;
  logic [127:0]           token_select;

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
    end
  end

  // window-end queue
  assign queue_push = final_valid & final_forced;
  assign waiting = queue_count != '0;
  assign queue_head = end_queue[queue_read];
  assign next_end = window_end + 8'(6'(queue_head - window_end[5:0]));

  always_ff @(posedge clk) begin
    if (queue_push) begin
      end_queue[queue_write] <= final_position[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == QUEUE_POINTER_BITS'(END_QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (start) begin
        queue_read <= (queue_read == QUEUE_POINTER_BITS'(END_QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(queue_push) - QUEUE_COUNT_BITS'(start);
    end
  end

  // two steps a cycle
  assign first_select = survivor_select[cursor];
  assign first_source = survivor_source[cursor];
  assign first_done = first_source == window_start[5:0];
  assign second_select = survivor_select[first_source];
  assign second_source = survivor_source[first_source];
  assign second_done = second_source == window_start[5:0];
  assign finishing = tracing & (first_done | second_done);

  // next window, it starts in the cycle after the previous one ends
  assign start = (~tracing | finishing) & waiting;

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
      cursor <= queue_head;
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
    second_token_start <= second_source;
    second_token_select <= second_select;
    token_window_start <= window_start;
    token_window_end <= window_end;
  end

  // start marks, cleared when a position becomes final and set by the trace of its window
  assign first_token_position = token_window_start + 8'(6'(first_token_start - token_window_start[5:0]));
  assign second_token_position = token_window_start + 8'(6'(second_token_start - token_window_start[5:0]));

  always_ff @(posedge clk) begin
    if (final_valid) begin
      token_mark[final_position[6:0]] <= 1'b0;
    end
    if (first_token_valid) begin
      token_mark[first_token_position[6:0]] <= 1'b1;
      token_select[first_token_position[6:0]] <= first_token_select;
    end
    if (second_token_valid) begin
      token_mark[second_token_position[6:0]] <= 1'b1;
      token_select[second_token_position[6:0]] <= second_token_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      traced_end <= '0;
    end else if (token_window_done) begin
      traced_end <= token_window_end;
    end
  end

  assign mark_read = token_mark[mark_index];
  assign select_read = token_select[select_index];

  // checks: survivors kept until traced, first read of an idle trace within 3 cycles of its
  // forced position becoming final, queue bound, marks kept until read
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
      assert (queue_count == QUEUE_COUNT_BITS'(1) && end_age == 2'd0);
    end
    if (!reset && queue_push) begin
      assert (queue_count < QUEUE_COUNT_BITS'(END_QUEUE_DEPTH));
    end
    if (!reset && first_token_valid) begin
      assert (!first_token_backlog[7]);
      assert (!(final_valid && final_position[6:0] == first_token_position[6:0]));
    end
    if (!reset && second_token_valid) begin
      assert (!second_token_backlog[7]);
      assert (!(final_valid && final_position[6:0] == second_token_position[6:0]));
    end
  end

endmodule
