module lzp_regs (
  input  logic                           hclk,
  input  logic                           fabric_reset,
  input  logic                           hsel,
  input  logic [15:0]                    haddr,
  input  logic [1:0]                     htrans,
  input  logic                           hwrite,
  input  logic [2:0]                     hsize,
  input  logic [31:0]                    hwdata,
  input  logic                           hready,
  output logic                           hreadyout,
  output logic [31:0]                    hrdata,
  output logic                           hresp,

  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           crossing_reset,
  output logic                           crossing_reset_request,
  input  logic                           test_mode,

  output logic [lzp_pkg::LANES-1:0]      enable,
  output logic [lzp_pkg::LANES-1:0]      swap_arm,
  output logic [lzp_pkg::LANES-1:0]      lit_write,
  output logic [5:0]                     lit_word,
  output logic [63:0]                    lit_data,
  output logic [lzp_pkg::LANES-1:0]      len_write,
  output logic [5:0]                     len_index,
  output logic [lzp_pkg::LANES-1:0]      bkt_write,
  output logic [3:0]                     bkt_index,
  output logic [15:0]                    price_data,
  output logic [5:0]                     len_read_index,
  input  logic [lzp_pkg::LANES-1:0][15:0] len_read_data,
  output logic [3:0]                     bkt_read_index,
  input  logic [lzp_pkg::LANES-1:0][15:0] bkt_read_data,
  input  logic [lzp_pkg::LANES-1:0]      idle,
  input  logic [lzp_pkg::LANES-1:0]      bank,
  input  logic [lzp_pkg::LANES-1:0]      armed,
  input  logic [lzp_pkg::LANES-1:0]      input_error
);

  localparam int LANES = lzp_pkg::LANES;
  localparam int WINDOW = lzp_pkg::WINDOW;
  localparam logic [15:0] LIT_BOUND = lzp_pkg::LIT_BOUND;

  localparam logic [31:0] ID_VALUE = {16'h4C5A, 8'h01, 8'(WINDOW)};

  localparam logic [2:0] KIND_CTRL = 3'd0;
  localparam logic [2:0] KIND_SWAP = 3'd1;
  localparam logic [2:0] KIND_STATUS = 3'd2;
  localparam logic [2:0] KIND_ERRORS = 3'd3;
  localparam logic [2:0] KIND_LENGTH = 3'd4;
  localparam logic [2:0] KIND_BUCKET = 3'd5;
  localparam logic [2:0] KIND_LITERAL = 3'd6;

  localparam logic [2:0] BUS_IDLE = 3'd0;
  localparam logic [2:0] BUS_REQUEST = 3'd1;
  localparam logic [2:0] BUS_LAUNCH = 3'd2;
  localparam logic [2:0] BUS_WAIT = 3'd3;
  localparam logic [2:0] BUS_ERROR = 3'd4;

  logic [2:0]  bus_state;
  logic        bus_idle;
  logic        address_phase;
  logic        id_access;
  logic        fast_id;
  logic        pending;
  logic        take;
  logic        address_sample;
  logic [15:0] access_address;
  logic        access_write;
  logic [2:0]  access_size;

  logic [13:0] access_word;
  logic        size_ok;
  logic        is_id;
  logic        is_ctrl;
  logic        is_swap;
  logic        is_status;
  logic        is_errors;
  logic        is_length;
  logic        is_bucket;
  logic        is_literal;
  logic        mapped;
  logic        local_error;
  logic        local_id;
  logic [2:0]  access_kind;
  logic [1:0]  access_lane;
  logic [6:0]  access_index;

  logic        request;
  logic        reset_echo;
  logic        core_ready;
  logic        load_held;
  logic [2:0]  held_kind;
  logic [1:0]  held_lane;
  logic [6:0]  held_index;
  logic        held_write;
  logic [31:0] held_data;
  logic        ack_sync;

  logic        req_sync;
  logic        ack;
  logic        accept;
  logic        execute;
  logic        strobe_cycle;
  logic        settle;
  logic        capture_clk;
  logic [2:0]  core_kind;
  logic [1:0]  core_lane;
  logic [6:0]  core_index;
  logic        core_write;
  logic [31:0] core_data;

  logic             act;
  logic [LANES-1:0] lane_hit;
  logic             lane_enable;
  logic             lane_idle;
  logic             lane_armed;
  logic             half_match;
  logic             price_ok;
  logic             table_write;
  logic             rule_error;
  logic             access_error;
  logic             done;
  logic             write_ctrl;
  logic [LANES-1:0] clear_count;
  logic [LANES-1:0] hold_low;
  logic [LANES-1:0] commit;

  logic [LANES-1:0]       half_valid;
  logic [LANES-1:0][5:0]  half_word;
  logic [LANES-1:0][31:0] half_data;
  logic [LANES-1:0]       half_clk;
  logic [LANES-1:0][15:0] error_count;
  logic [LANES-1:0]       count_clk;

  logic        response_clk;
  logic        response_error;
  logic [31:0] response_data;
  logic [31:0] read_data;

  // address phase
  assign bus_idle = bus_state == BUS_IDLE;
  assign address_phase = hsel & htrans[1] & hready;
  assign id_access = ~hwrite & (hsize == 3'd2) & (haddr == 16'h0000);
  assign fast_id = bus_idle & ~pending & address_phase & id_access & ~fabric_reset;
  assign take = bus_idle & pending & ~fabric_reset;

  // the capture flops have no reset, so an address phase that completes
  // during the fabric-side reset is kept and served once the reset ends
  assign address_sample = (bus_idle | fabric_reset) & hready & ~take;

  always_ff @(posedge hclk) begin
    if (take) begin
      pending <= 1'b0;
    end else if (address_sample) begin
      pending <= hsel & htrans[1] & ~fast_id;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_sample) begin
      access_address <= haddr;
      access_write <= hwrite;
      access_size <= hsize;
    end
  end

  // address decode
  assign access_word = access_address[15:2];
  assign size_ok = (access_size == 3'd2) & (access_address[1:0] == 2'b00);
  assign is_id = access_word == 14'd0;
  assign is_ctrl = access_word == 14'd1;
  assign is_swap = access_word == 14'd2;
  assign is_status = access_word == 14'd3;
  assign is_errors = access_word[13:2] == 12'd1;
  assign is_length = (access_address[15:10] == 6'b000001)
                   & (access_address[7:2] >= 6'd4)
                   & (access_address[7:2] <= 6'(WINDOW));
  assign is_bucket = (access_address[15:10] == 6'b000010) & (access_address[7:6] == 2'b00);
  assign is_literal = access_address[15:11] == 5'b00010;
  assign mapped = is_id | is_ctrl | is_swap | is_status | is_errors | is_length | is_bucket | is_literal;
  assign local_error = ~size_ok
                     | ~mapped
                     | (access_write & (is_id | is_status))
                     | (~access_write & is_literal);
  assign local_id = size_ok & is_id & ~access_write;

  assign access_kind = is_ctrl ? KIND_CTRL
                     : is_swap ? KIND_SWAP
                     : is_status ? KIND_STATUS
                     : is_errors ? KIND_ERRORS
                     : is_length ? KIND_LENGTH
                     : is_bucket ? KIND_BUCKET
                     : KIND_LITERAL;
  assign access_lane = is_errors ? access_address[3:2]
                     : is_literal ? access_address[10:9]
                     : access_address[9:8];
  assign access_index = is_literal ? access_address[8:2] : {1'b0, access_address[7:2]};

  // bus responses
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hresp <= 1'b0;
      hrdata <= '0;
      case (bus_state)
        BUS_IDLE: begin
          if (pending) begin
            if (local_error) begin
              bus_state <= BUS_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (local_id) begin
              hreadyout <= 1'b1;
              hrdata <= ID_VALUE;
            end else begin
              bus_state <= BUS_REQUEST;
              hreadyout <= 1'b0;
            end
          end else if (fast_id) begin
            hreadyout <= 1'b1;
            hrdata <= ID_VALUE;
          end else begin
            hreadyout <= ~address_phase;
          end
        end
        BUS_REQUEST: begin
          if (core_ready & ~request & ~ack_sync) begin
            bus_state <= BUS_LAUNCH;
          end
        end
        BUS_LAUNCH: begin
          if (ack_sync) begin
            bus_state <= BUS_REQUEST;
          end else begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (ack_sync) begin
            if (response_error) begin
              bus_state <= BUS_ERROR;
              hresp <= 1'b1;
            end else begin
              bus_state <= BUS_IDLE;
              hreadyout <= 1'b1;
              if (~access_write) begin
                hrdata <= response_data;
              end
            end
          end
        end
        BUS_ERROR: begin
          bus_state <= BUS_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        default: begin
          bus_state <= BUS_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // request and held access
  // a fabric reset holds the core half of the crossing in reset until that
  // reset has been seen back on hclk, and no request is raised until it
  // has ended, so the acknowledge that the core half raises in its reset
  // is never taken for an answer and a short pulse on either clock is not lost
  lzp_sync u_reset_echo_sync (
    .clk      (hclk),
    .async_in (crossing_reset),
    .sync_out (reset_echo)
  );

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      crossing_reset_request <= 1'b1;
      core_ready <= 1'b0;
    end else if (crossing_reset_request) begin
      if (reset_echo) begin
        crossing_reset_request <= 1'b0;
      end
    end else if (~reset_echo) begin
      core_ready <= 1'b1;
    end
  end

  assign load_held = (bus_state == BUS_REQUEST) & core_ready & ~request & ~ack_sync & ~fabric_reset;

  always_ff @(posedge hclk) begin
    if (load_held) begin
      held_kind <= access_kind;
      held_lane <= access_lane;
      held_index <= access_index;
      held_write <= access_write;
      held_data <= hwdata;
    end
  end

  // the request has no reset and falls only on the acknowledge, which the
  // core half raises during its own reset, so a handshake cut by a fabric
  // reset still completes before the held access can change
  always_ff @(posedge hclk) begin
    if (ack_sync) begin
      request <= 1'b0;
    end else if ((bus_state == BUS_LAUNCH) & ~fabric_reset) begin
      request <= 1'b1;
    end
  end

  lzp_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  lzp_sync u_req_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (req_sync)
  );

  // core half of the handshake
  assign accept = req_sync & ~ack & ~execute & ~strobe_cycle & ~settle;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      ack <= 1'b1;
      execute <= 1'b0;
      strobe_cycle <= 1'b0;
      settle <= 1'b0;
    end else begin
      execute <= accept;
      strobe_cycle <= execute;
      settle <= strobe_cycle;
      if (settle) begin
        ack <= 1'b1;
      end else if (~req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  lzp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept | crossing_reset),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_kind <= held_kind;
    core_lane <= held_lane;
    core_index <= held_index;
    core_write <= held_write;
    core_data <= held_data;
  end

  // access rules
  assign act = execute & ~crossing_reset;
  assign lane_enable = enable[core_lane];
  assign lane_idle = idle[core_lane];
  assign lane_armed = armed[core_lane];
  assign half_match = half_valid[core_lane] & (half_word[core_lane] == core_index[6:1]);
  assign price_ok = (core_data[15:0] <= LIT_BOUND) & (core_data[31:16] <= LIT_BOUND);

  assign table_write = core_write & ((core_kind == KIND_LENGTH) | (core_kind == KIND_BUCKET));
  assign rule_error = (table_write & (lane_enable | ~lane_idle))
                    | ((core_kind == KIND_LITERAL) & (lane_armed | ~price_ok | (core_index[0] & ~half_match)));

  assign access_error = core_reset | rule_error;
  assign done = act & ~access_error;
  assign write_ctrl = done & core_write & (core_kind == KIND_CTRL);

  for (genvar i = 0; i < LANES; i++) begin : g_lane_hit
    assign lane_hit[i] = core_lane == 2'(i);
  end

  assign clear_count = {LANES{done & core_write & (core_kind == KIND_ERRORS)}} & lane_hit;
  assign hold_low = {LANES{done & (core_kind == KIND_LITERAL) & ~core_index[0]}} & lane_hit;
  assign commit = {LANES{done & (core_kind == KIND_LITERAL) & core_index[0]}} & lane_hit;

  // lane control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= '0;
    end else if (write_ctrl) begin
      enable <= core_data[LANES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      swap_arm <= '0;
      lit_write <= '0;
      len_write <= '0;
      bkt_write <= '0;
    end else begin
      swap_arm <= {LANES{done & core_write & (core_kind == KIND_SWAP)}} & core_data[LANES-1:0];
      lit_write <= commit;
      len_write <= {LANES{done & core_write & (core_kind == KIND_LENGTH)}} & lane_hit;
      bkt_write <= {LANES{done & core_write & (core_kind == KIND_BUCKET)}} & lane_hit;
    end
  end

  // held low halves and error counts
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lzp_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (hold_low[i] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (half_clk[i])
    );

    logic [5:0]  low_word;
    logic [31:0] low_data;

    always_ff @(posedge half_clk[i]) begin
      low_word <= core_index[6:1];
      low_data <= core_data;
    end

    assign half_word[i] = low_word;
    assign half_data[i] = low_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        half_valid[i] <= 1'b0;
      end else if (hold_low[i]) begin
        half_valid[i] <= 1'b1;
      end else if (commit[i]) begin
        half_valid[i] <= 1'b0;
      end
    end

    lzp_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (input_error[i] | clear_count[i] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (count_clk[i])
    );

    logic [15:0] count;

    always_ff @(posedge count_clk[i]) begin
      if (core_reset) begin
        count <= '0;
      end else if (clear_count[i]) begin
        count <= {15'd0, input_error[i]};
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign error_count[i] = count;
  end

  // table access
  assign lit_word = core_index[6:1];
  assign lit_data = {core_data, half_data[core_lane]};
  assign len_index = core_index[5:0];
  assign bkt_index = core_index[3:0];
  assign price_data = core_data[15:0];
  assign len_read_index = core_index[5:0];
  assign bkt_read_index = core_index[3:0];

  // read data and response
  always_comb begin
    case (core_kind)
      KIND_CTRL: read_data = 32'(enable);
      KIND_SWAP: read_data = 32'(armed);
      KIND_STATUS: read_data = 32'({armed, bank, idle});
      KIND_ERRORS: read_data = 32'(error_count[core_lane]);
      KIND_LENGTH: read_data = 32'(len_read_data[core_lane]);
      KIND_BUCKET: read_data = 32'(bkt_read_data[core_lane]);
      default: read_data = '0;
    endcase
  end

  lzp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (act | crossing_reset),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      response_error <= 1'b1;
    end else if (act) begin
      response_error <= access_error;
    end
  end

endmodule
