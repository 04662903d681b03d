module lzp_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = lzp_pkg::WINDOW;
  localparam int LANES = 4;
  localparam int STREAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int TABLE_ENTRIES = 592;
  localparam int LIT_BOUND = 'hFFFE / WINDOW;
  localparam int TOKEN_BOUND = 3 * WINDOW + 32;
  localparam int BACKLOG_LIMIT = 128;
  localparam int BACKLOG_SLACK = 8;
  localparam int EMITTER_HELD = 3;
  localparam int TRICKLE_PERCENT = 8;
  localparam int TRICKLE_CYCLES = 800;
  localparam int RESET_SETTLE = 5;
  localparam int ACCEPT_GRACE = 4;
  localparam int AHB_TIMEOUT = 4000;
  localparam int FAIL_LIMIT = 30;
  localparam int TAGS = 4096;
  localparam int BLOCK_FIFO = 256;

  localparam logic [7:0] CMD_SWAP = 8'hFD;
  localparam logic [7:0] CMD_END = 8'hFE;
  localparam logic [31:0] END_OF_TOKENS = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_TOKEN = 32'h3FC0_0000;
  localparam logic [71:0] NO_ENTRY = {72{1'b1}};
  localparam logic [16:0] NO_VALUE = 17'h1_0000;
  localparam logic [63:0] PROBE_WORD = 64'h0010_0000_0000_0041;
  localparam logic [31:0] PROBE_TOKEN = 32'h4000_0041;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] SWAP_ADDR = 16'h0008;
  localparam logic [15:0] STATUS_ADDR = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100 | 32'(WINDOW);

  localparam logic [1:0] RESP_PENDING = 2'd0;
  localparam logic [1:0] RESP_OKAY = 2'd1;
  localparam logic [1:0] RESP_ERROR = 2'd2;
  localparam logic [1:0] RESP_ABORTED = 2'd3;

  localparam int KIND_IDLE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WRITE = 2;

  localparam int ACCEPT_OFF = 0;
  localparam int ACCEPT_ON = 1;
  localparam int ACCEPT_CHANGING = 2;
  localparam int ACCEPT_TO_BLOCK_END = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int LOAD_PLAIN = 0;
  localparam int LOAD_INTERLEAVED = 1;
  localparam int LOAD_BOUND = 2;

  // clocks and resets

  real clk_period;
  real hclk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    real high_time;
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    hclk_period = 2.5;
    high_time = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    hclk = 1'b0;
    fork
      forever begin
        #(clk_period - high_time) clk = 1'b1;
        #(high_time) clk = 1'b0;
      end
      begin
        #0.37;
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join
  end

  // design under test

  logic [3:0] cand_valid;
  logic [LANES-1:0][63:0] cand_data;
  wire [3:0] cand_ready;
  wire [3:0] tok_valid;
  wire [LANES-1:0][31:0] tok_data;
  logic [3:0] tok_ready;

  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [7:0] scan_out;

  // inputs reach the design at the falling edge, so that flops behind clock gates and tree buffers
  // take them at the next rising edge in zero-delay simulation
  logic [3:0] cand_valid_pin;
  logic [LANES-1:0][63:0] cand_data_pin;
  logic [3:0] tok_ready_pin;
  logic hsel_pin;
  logic [15:0] haddr_pin;
  logic [1:0] htrans_pin;
  logic hwrite_pin;
  logic [2:0] hsize_pin;
  logic [31:0] hwdata_pin;
  logic hready_pin;

  always @(negedge clk) begin
    cand_valid_pin <= cand_valid;
    cand_data_pin <= cand_data;
    tok_ready_pin <= tok_ready;
  end

  always @(negedge hclk) begin
    hsel_pin <= hsel;
    haddr_pin <= haddr;
    htrans_pin <= htrans;
    hwrite_pin <= hwrite;
    hsize_pin <= hsize;
    hwdata_pin <= hwdata;
    hready_pin <= hready;
  end

  lzp_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .cand0_valid (cand_valid_pin[0]),
    .cand0_data  (cand_data_pin[0]),
    .cand0_ready (cand_ready[0]),
    .tok0_valid  (tok_valid[0]),
    .tok0_data   (tok_data[0]),
    .tok0_ready  (tok_ready_pin[0]),
    .cand1_valid (cand_valid_pin[1]),
    .cand1_data  (cand_data_pin[1]),
    .cand1_ready (cand_ready[1]),
    .tok1_valid  (tok_valid[1]),
    .tok1_data   (tok_data[1]),
    .tok1_ready  (tok_ready_pin[1]),
    .cand2_valid (cand_valid_pin[2]),
    .cand2_data  (cand_data_pin[2]),
    .cand2_ready (cand_ready[2]),
    .tok2_valid  (tok_valid[2]),
    .tok2_data   (tok_data[2]),
    .tok2_ready  (tok_ready_pin[2]),
    .cand3_valid (cand_valid_pin[3]),
    .cand3_data  (cand_data_pin[3]),
    .cand3_ready (cand_ready[3]),
    .tok3_valid  (tok_valid[3]),
    .tok3_data   (tok_data[3]),
    .tok3_ready  (tok_ready_pin[3]),
    .hsel        (hsel_pin),
    .haddr       (haddr_pin),
    .htrans      (htrans_pin),
    .hwrite      (hwrite_pin),
    .hsize       (hsize_pin),
    .hwdata      (hwdata_pin),
    .hready      (hready_pin),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // failure reporting

  // kept in a class so that the many call sites share one copy of the code
  class failure_log;
    static int count = 0;
    static function void report(input string message, input bit stop, input realtime now);
      count++;
      $display("BENCH FAIL at %0.3f ns: %s", now, message);
      if (stop || count >= FAIL_LIMIT) begin
        $display("BENCH FAIL: run stopped after %0d failures", count);
        $finish;
      end
    endfunction
  endclass

  function automatic void fail(input string message);
    failure_log::report(message, 1'b0, $realtime);
  endfunction

  function automatic void fatal(input string message);
    failure_log::report(message, 1'b1, $realtime);
  endfunction

  function automatic string response_name(input logic [1:0] resp);
    /* verilator no_inline_task */
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "no response (aborted by hresetn)";
      default: return "pending";
    endcase
  endfunction

  function automatic string register_name(input logic [15:0] addr);
    /* verilator no_inline_task */
    int lane;
    lane = int'(addr[9:8]);
    if (addr == ID_ADDR) return "ID";
    if (addr == CTRL_ADDR) return "CTRL";
    if (addr == SWAP_ADDR) return "SWAP";
    if (addr == STATUS_ADDR) return "STATUS";
    if (addr >= 16'h0010 && addr < 16'h0020 && addr[1:0] == 2'b00) return $sformatf("ERRORS%0d", addr[3:2]);
    if (addr >= 16'h0400 && addr < 16'h0800) return $sformatf("LENPRICE lane %0d L %0d (0x%04h)", lane, addr[7:2], addr);
    if (addr >= 16'h0800 && addr < 16'h0C00) return $sformatf("BKTPRICE lane %0d b %0d (0x%04h)", lane, addr[7:2], addr);
    if (addr >= 16'h1000 && addr < 16'h1800) return $sformatf("LITPRICE lane %0d k %0d (0x%04h)", int'(addr[10:9]), addr[8:2], addr);
    return $sformatf("address 0x%04h", addr);
  endfunction

  function automatic string token_text(input logic [31:0] token);
    /* verilator no_inline_task */
    string text;
    if (token == END_OF_TOKENS) return "end of stream";
    if (token[31]) text = $sformatf("%08h (match L %0d offset %0d", token, token[21:16], token[15:0]);
    else text = $sformatf("%08h (literal 0x%02h", token, token[7:0]);
    if (token[30]) text = {text, ", last of block"};
    return {text, ")"};
  endfunction

  // register addresses

  function automatic logic [15:0] errors_addr(input int lane);
    /* verilator no_inline_task */
    return 16'(16'h0010 + 4 * lane);
  endfunction

  function automatic logic [15:0] length_addr(input int lane, input int length);
    /* verilator no_inline_task */
    return 16'(16'h0400 + 16'h0100 * lane + 4 * length);
  endfunction

  function automatic logic [15:0] bucket_addr(input int lane, input int bucket);
    /* verilator no_inline_task */
    return 16'(16'h0800 + 16'h0100 * lane + 4 * bucket);
  endfunction

  function automatic logic [15:0] literal_addr(input int lane, input int index);
    /* verilator no_inline_task */
    return 16'(16'h1000 + 16'h0200 * lane + 4 * index);
  endfunction

  // test case data

  string case_name;
  logic [71:0] stream_mem [LANES * STREAM_DEPTH];
  logic [31:0] expect_mem [LANES * EXPECT_DEPTH];
  logic [16:0] table_mem [LANES * TABLE_ENTRIES];
  logic [16:0] errors_mem [LANES];
  int stream_words [LANES];
  int stream_swaps [LANES];
  int expect_tokens [LANES];


  function automatic logic [15:0] table_value(input int lane, input int index);
    return table_mem[lane * TABLE_ENTRIES + index][15:0];
  endfunction

  function automatic logic [31:0] literal_pair(input int lane, input int base, input int byte_index);
    return {table_value(lane, base + byte_index + 1), table_value(lane, base + byte_index)};
  endfunction

  // ahb-lite master and interconnect

  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] data;
    logic [11:0] tag;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int ahb_next_tag;
  logic [1:0] ahb_resp [TAGS];
  logic [31:0] ahb_rdata [TAGS];
  bit ahb_accepted [TAGS];
  realtime ahb_accept_time [TAGS];
  realtime ahb_end_time [TAGS];

  ahb_request_t address_request;
  ahb_request_t data_request;
  bit address_busy;
  bit data_busy;
  logic [1:0] master_sync;
  bit master_raw_reset;
  int idle_style;
  logic dut_data_phase;
  int dut_phase_kind;

  // the interconnect passes the slave's hreadyout only while the slave owns the data phase
  assign hready = dut_data_phase ? hreadyout : 1'b1;

  // outputs as the design holds them at the next rising edge, for the processes that act on that edge
  logic [3:0] cand_ready_seen;
  logic hreadyout_seen;
  logic hresp_seen;
  logic [31:0] hrdata_seen;
  wire hready_seen = dut_data_phase ? hreadyout_seen : 1'b1;

  always @(negedge clk) cand_ready_seen <= cand_ready;

  always @(negedge hclk) begin
    hreadyout_seen <= hreadyout;
    hresp_seen <= hresp;
    hrdata_seen <= hrdata;
  end

  always @(posedge hclk) begin
    bit in_reset;
    in_reset = master_raw_reset ? !hresetn : !master_sync[1];
    master_sync <= {master_sync[0], hresetn};

    if (data_busy && hready_seen) begin
      ahb_resp[data_request.tag] = hresp_seen ? RESP_ERROR : RESP_OKAY;
      ahb_rdata[data_request.tag] = hrdata_seen;
      ahb_end_time[data_request.tag] = $realtime;
      data_busy = 1'b0;
    end

    if (in_reset) begin
      if (data_busy) ahb_resp[data_request.tag] = RESP_ABORTED;
      if (address_busy) ahb_resp[address_request.tag] = RESP_ABORTED;
      data_busy = 1'b0;
      address_busy = 1'b0;
      dut_data_phase <= 1'b0;
      dut_phase_kind <= KIND_IDLE;
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      haddr <= 16'($urandom);
      hsize <= 3'd2;
      hwdata <= $urandom;
    end else if (hready_seen) begin
      dut_data_phase <= hsel;
      dut_phase_kind <= !htrans[1] ? KIND_IDLE : hwrite ? KIND_WRITE : KIND_READ;
      if (address_busy) begin
        data_request = address_request;
        data_busy = 1'b1;
        address_busy = 1'b0;
        ahb_accepted[data_request.tag] = 1'b1;
        ahb_accept_time[data_request.tag] = $realtime;
        hwdata <= data_request.write ? data_request.data : $urandom;
      end else begin
        hwdata <= $urandom;
      end
      if (ahb_queue.size() != 0) begin
        address_request = ahb_queue.pop_front();
        address_busy = 1'b1;
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address_request.addr;
        hwrite <= address_request.write;
        hsize <= address_request.size;
      end else begin
        // idle bus, optionally with selected idle transfers and transfers to another slave
        int pick;
        pick = idle_style == 0 ? 0 : $urandom_range(3);
        hsel <= pick == 1;
        htrans <= pick == 2 ? 2'b10 : 2'b00;
        haddr <= 16'($urandom);
        hwrite <= 1'($urandom);
        hsize <= pick == 0 ? 3'd2 : 3'($urandom);
      end
    end
  end

  task automatic ahb_issue(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size,
                           output int tag);
    ahb_request_t request;
    tag = ahb_next_tag;
    ahb_next_tag = (ahb_next_tag + 1) % TAGS;
    ahb_resp[tag] = RESP_PENDING;
    ahb_accepted[tag] = 1'b0;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.data = data;
    request.tag = 12'(tag);
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int tag, output logic [1:0] resp, output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    while (ahb_resp[tag] == RESP_PENDING) begin
      @(posedge hclk);
      cycles++;
      if (cycles == AHB_TIMEOUT) fatal($sformatf("AHB access hangs: no response after %0d hclk cycles", cycles));
    end
    resp = ahb_resp[tag];
    rdata = ahb_rdata[tag];
  endtask

  task automatic ahb_wait_accepted(input int tag);
    int cycles;
    cycles = 0;
    while (!ahb_accepted[tag] && ahb_resp[tag] == RESP_PENDING) begin
      @(posedge hclk);
      cycles++;
      if (cycles == AHB_TIMEOUT) fatal("AHB address phase never completes");
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size,
                              output logic [1:0] resp, output logic [31:0] rdata);
    int tag;
    ahb_issue(write, addr, data, size, tag);
    ahb_wait(tag, resp, rdata);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
    logic [1:0] resp;
    ahb_transfer(1'b0, addr, 32'd0, 3'd2, resp, value);
    if (resp != RESP_OKAY) fail($sformatf("read of %s: %s, expected OKAY", register_name(addr), response_name(resp)));
  endtask

  // accesses with an expected response, checked in bus order by one process

  typedef struct packed {
    logic [11:0] tag;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0]  expected;
    logic [31:0] value;
    logic [31:0] mask;
  } batch_item_t;

  batch_item_t batch [$];

  always @(posedge hclk) begin
    batch_item_t item;
    logic [1:0] resp;
    logic [31:0] rdata;
    while (batch.size() != 0 && ahb_resp[batch[0].tag] != RESP_PENDING) begin
      item = batch.pop_front();
      resp = ahb_resp[item.tag];
      rdata = ahb_rdata[item.tag];
      if (resp != item.expected)
        fail($sformatf("%s %s (hsize %0d, data %08h): %s, expected %s", item.write ? "write to" : "read of",
                       register_name(item.addr), item.size, item.data, response_name(resp),
                       response_name(item.expected)));
      else if (!item.write && resp == RESP_OKAY && (rdata & item.mask) != (item.value & item.mask))
        fail($sformatf("read of %s: %08h, expected %08h (mask %08h)", register_name(item.addr), rdata,
                       item.value, item.mask));
    end
  end

  task automatic batch_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [1:0] expected, input logic [31:0] value, input logic [31:0] mask,
                              input logic [2:0] size);
    batch_item_t item;
    int tag;
    ahb_issue(write, addr, data, size, tag);
    item.tag = 12'(tag);
    item.write = write;
    item.size = size;
    item.addr = addr;
    item.data = data;
    item.expected = expected;
    item.value = value;
    item.mask = mask;
    batch.push_back(item);
  endtask

  task automatic batch_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected = RESP_OKAY,
                             input logic [2:0] size = 3'd2);
    batch_access(1'b1, addr, data, expected, 32'd0, 32'd0, size);
  endtask

  task automatic batch_read(input logic [15:0] addr, input logic [1:0] expected, input logic [31:0] value = 32'd0,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2);
    batch_access(1'b0, addr, 32'd0, expected, value, mask, size);
  endtask

  task automatic batch_wait();
    int left;
    int idle;
    left = batch.size();
    idle = 0;
    while (batch.size() != 0) begin
      @(posedge hclk);
      idle = batch.size() == left ? idle + 1 : 0;
      left = batch.size();
      if (idle == AHB_TIMEOUT) fatal($sformatf("AHB access hangs: no response after %0d hclk cycles", idle));
    end
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected,
                             input logic [2:0] size = 3'd2);
    batch_write(addr, data, expected, size);
    batch_wait();
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [1:0] expected, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2);
    batch_read(addr, expected, value, mask, size);
    batch_wait();
  endtask

  // ahb slave response rules

  int hresetn_low_edges;
  int hresetn_high_edges;
  bit fabric_checks_on;
  bit error_first_seen;

  // monitors look at the falling edge, where inputs and outputs hold what the next rising edge takes
  always @(negedge hclk) begin
    bit selected;
    if (!hresetn) begin
      hresetn_low_edges++;
      hresetn_high_edges = 0;
    end else begin
      hresetn_low_edges = 0;
      if (hresetn_high_edges < 1000) hresetn_high_edges++;
    end
    if (hresetn_low_edges >= RESET_SETTLE) fabric_checks_on = 1'b1;
    selected = dut_data_phase && dut_phase_kind != KIND_IDLE;

    if (fabric_checks_on) begin
      if (hresetn_low_edges >= RESET_SETTLE) begin
        if (hreadyout || hresp || hrdata != 32'd0)
          fail($sformatf("fabric side active during hresetn: hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
        error_first_seen = 1'b0;
      end else begin
        if (hresp && !selected) fail("hresp high outside an ERROR response");
        if (hrdata != 32'd0 && !(selected && dut_phase_kind == KIND_READ && hreadyout && !hresp))
          fail($sformatf("hrdata %08h outside the cycle that ends an OKAY read", hrdata));
        if (hresetn_low_edges == 0 && hresetn_high_edges > 8) begin
          if (selected && hresp && !hreadyout) begin
            if (error_first_seen) fail("ERROR response with more than one cycle of hreadyout low");
          end else if (selected && hresp && hreadyout) begin
            if (!error_first_seen) fail("ERROR response without its first cycle (hresp high, hreadyout low)");
          end else if (error_first_seen) begin
            fail("ERROR response not completed (second cycle needs hresp and hreadyout high)");
          end
          if (dut_data_phase && dut_phase_kind == KIND_IDLE && (!hreadyout || hresp))
            fail("selected IDLE transfer not answered OKAY with zero wait states");
        end
        error_first_seen = selected && hresp && !hreadyout;
      end
    end
  end

  // candidate drivers

  bit driver_busy [LANES];
  bit driver_abort [LANES];
  bit driver_repeat;
  bit driver_stop_repeat;
  int driver_pause_at [LANES];
  bit driver_paused [LANES];
  bit driver_resume [LANES];
  int driver_passes [LANES];
  int extra_gap_percent;

  task automatic idle_cycle(input int lane);
    cand_valid[lane] <= 1'b0;
    cand_data[lane] <= {$urandom, $urandom};
    @(posedge clk);
  endtask

  task automatic swap_from_lane(input int lane);
    logic [1:0] resp;
    logic [31:0] rdata;
    cand_valid[lane] <= 1'b0;
    cand_data[lane] <= {$urandom, $urandom};
    do ahb_transfer(1'b1, SWAP_ADDR, 32'(1 << lane), 3'd2, resp, rdata);
    while (resp == RESP_ABORTED);
    if (resp != RESP_OKAY) fail($sformatf("lane %0d: swap marker write to SWAP got %s", lane, response_name(resp)));
    // the write ends on an hclk edge: offer the next word from a clk edge
    @(posedge clk);
  endtask

  task automatic drive_lane(input int lane);
    int entry_index;
    int word_index;
    int gap;
    logic [71:0] entry;
    entry_index = 0;
    word_index = 0;
    driver_passes[lane] = 0;
    while (!driver_abort[lane]) begin
      entry = stream_mem[lane * STREAM_DEPTH + entry_index];
      if (entry[71:64] == CMD_END) begin
        driver_passes[lane]++;
        if (!driver_repeat || driver_stop_repeat) break;
        entry_index = 0;
        continue;
      end
      entry_index++;
      if (entry[71:64] == CMD_SWAP) begin
        swap_from_lane(lane);
        continue;
      end
      if (word_index == driver_pause_at[lane]) begin
        driver_paused[lane] = 1'b1;
        while (!driver_resume[lane] && !driver_abort[lane]) idle_cycle(lane);
        driver_paused[lane] = 1'b0;
      end
      gap = int'(entry[71:64]);
      if (extra_gap_percent > 0 && $urandom_range(99) < extra_gap_percent) gap += $urandom_range(3, 1);
      repeat (gap) idle_cycle(lane);
      cand_valid[lane] <= 1'b1;
      cand_data[lane] <= entry[63:0];
      do @(posedge clk);
      while (!cand_ready_seen[lane] && !driver_abort[lane]);
      word_index++;
    end
    cand_valid[lane] <= 1'b0;
    cand_data[lane] <= {$urandom, $urandom};
    driver_busy[lane] = 1'b0;
  endtask

  // token readiness

  int ready_mode [LANES];
  int ready_percent;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (ready_mode[lane])
        READY_RANDOM: tok_ready[lane] <= $urandom_range(99) < ready_percent;
        READY_LOW: tok_ready[lane] <= 1'b0;
        default: tok_ready[lane] <= 1'b1;
      endcase
    end
  end

  // lane monitors

  int cycle;
  logic [3:0] trace_lanes;
  int rst_low_edges;
  int rst_high_edges;
  bit core_checks_on;

  int words_taken [LANES];
  int positions_sent [LANES];
  int expect_index [LANES];
  bit expect_active [LANES];
  bit lane_broken [LANES];
  int accept_state [LANES];
  int accept_since [LANES];
  bit last_taken_end [LANES];
  bit held_valid [LANES];
  logic [31:0] held_data [LANES];
  bit ready_ever_low [LANES];
  bit latency_broken [LANES];
  int block_end_cycle [LANES][BLOCK_FIFO];
  int block_end_head [LANES];
  int block_end_count [LANES];
  int max_backlog [LANES];
  int max_latency [LANES];
  bit stall_seen [LANES];
  int tokens_seen [LANES];
  int expect_passes [LANES];

  bit measure_armed;
  int take_cycle [LANES][STREAM_DEPTH];
  int measured_words [LANES];

  // a rule checked in every cycle is reported once for each lane
  bit reported [LANES][8];

  function automatic void fail_once(input int lane, input int rule, input string message);
    if (!reported[lane][rule]) fail({message, " (reported once)"});
    reported[lane][rule] = 1'b1;
  endfunction

  function automatic void flush_lane(input int lane);
    expect_active[lane] = 1'b0;
    words_taken[lane] = 0;
    positions_sent[lane] = 0;
    accept_state[lane] = ACCEPT_OFF;
    last_taken_end[lane] = 1'b1;
    held_valid[lane] = 1'b0;
    block_end_count[lane] = 0;
    ready_ever_low[lane] = 1'b0;
    latency_broken[lane] = 1'b0;
  endfunction

  function automatic void check_take(input int lane);
    logic [63:0] word;
    word = cand_data[lane];
    if (accept_state[lane] == ACCEPT_OFF)
      fail($sformatf("lane %0d took word %0d while not accepting (disabled and no block in progress)", lane, words_taken[lane]));
    if (accept_state[lane] == ACCEPT_TO_BLOCK_END && word[52]) accept_state[lane] = ACCEPT_OFF;
    last_taken_end[lane] = word[52];
    if (measure_armed && measured_words[lane] < STREAM_DEPTH) begin
      take_cycle[lane][measured_words[lane]] = cycle;
      measured_words[lane]++;
    end
    words_taken[lane]++;
    if (word[52]) begin
      if (block_end_count[lane] == BLOCK_FIFO) fatal("bench block fifo overflow");
      block_end_cycle[lane][(block_end_head[lane] + block_end_count[lane]) % BLOCK_FIFO] = cycle;
      block_end_count[lane]++;
    end
  endfunction

  function automatic void check_token(input int lane);
    logic [31:0] token;
    logic [31:0] expected;
    token = tok_data[lane];
    tokens_seen[lane]++;
    if (!expect_active[lane]) begin
      fail($sformatf("lane %0d sent token %s with no stream running (stale or spurious)", lane, token_text(token)));
    end else if (!lane_broken[lane]) begin
      expected = expect_mem[lane * EXPECT_DEPTH + expect_index[lane]];
      if (token != expected) begin
        fail($sformatf("lane %0d token %0d (cycle %0d): got %s, expected %s", lane, expect_index[lane], cycle,
                       token_text(token), token_text(expected)));
        lane_broken[lane] = 1'b1;
      end
      expect_index[lane]++;
      if (driver_repeat && expect_mem[lane * EXPECT_DEPTH + expect_index[lane]] == END_OF_TOKENS) begin
        expect_index[lane] = 0;
        expect_passes[lane]++;
      end
    end
    positions_sent[lane] += token[31] ? int'(token[21:16]) : 1;
    if (token[30]) begin
      if (block_end_count[lane] == 0) begin
        if (!lane_broken[lane]) fail($sformatf("lane %0d: last-of-block token before the block's last-byte word", lane));
      end else begin
        int latency;
        latency = cycle - block_end_cycle[lane][block_end_head[lane]];
        block_end_head[lane] = (block_end_head[lane] + 1) % BLOCK_FIFO;
        block_end_count[lane]--;
        if (!ready_ever_low[lane] && !latency_broken[lane]) begin
          if (latency > max_latency[lane]) max_latency[lane] = latency;
          if (latency > TOKEN_BOUND)
            fail($sformatf("lane %0d: last token of a block left %0d cycles after its last-byte word (bound %0d)",
                           lane, latency, TOKEN_BOUND));
        end
      end
    end
  endfunction

  // positions covered by the tokens that the emitter may hold past its store
  function automatic int held_positions(input int lane);
    int index;
    int total;
    logic [31:0] token;
    total = 0;
    for (int held = 0; held < EMITTER_HELD; held++) begin
      index = expect_index[lane] + held;
      if (index >= EXPECT_DEPTH) break;
      token = expect_mem[lane * EXPECT_DEPTH + index];
      if (token == END_OF_TOKENS || token == NO_TOKEN) break;
      total += token[31] ? int'(token[21:16]) : 1;
    end
    return total;
  endfunction

  function automatic void check_lane(input int lane);
    bit take;
    bit token;
    int backlog;
    take = cand_valid[lane] && cand_ready[lane];
    token = tok_valid[lane] && tok_ready[lane];
    if (trace_lanes[lane] && (take || token || cand_valid[lane] || tok_valid[lane]))
      $display("trace %0.3f ns cycle %0d lane %0d: cand %b/%b %016h%s, tok %b/%b %s", $realtime, cycle, lane,
               cand_valid[lane], cand_ready[lane], cand_data[lane], take ? " taken" : "", tok_valid[lane],
               tok_ready[lane], token_text(tok_data[lane]));

    if (!tok_valid[lane] && tok_data[lane] != 32'd0)
      fail_once(lane, 0, $sformatf("lane %0d: tok_data %08h while tok_valid is low", lane, tok_data[lane]));
    if (rst_low_edges >= RESET_SETTLE && (cand_ready[lane] || tok_valid[lane]))
      fail_once(lane, 1, $sformatf("lane %0d: cand_ready %b tok_valid %b during rst_n", lane, cand_ready[lane],
                                   tok_valid[lane]));
    if (held_valid[lane] && rst_low_edges == 0 && rst_high_edges > RESET_SETTLE + 3) begin
      if (!tok_valid[lane])
        fail($sformatf("lane %0d: token %s withdrawn before it was taken", lane, token_text(held_data[lane])));
      else if (tok_data[lane] != held_data[lane])
        fail($sformatf("lane %0d: token changed from %s to %s while not taken", lane, token_text(held_data[lane]),
                       token_text(tok_data[lane])));
    end
    held_valid[lane] = tok_valid[lane] && !tok_ready[lane];
    held_data[lane] = tok_data[lane];
    if (!tok_ready[lane]) ready_ever_low[lane] = 1'b1;

    backlog = words_taken[lane] - positions_sent[lane];
    if (take) begin
      check_take(lane);
    end else if (cand_valid[lane] && rst_low_edges == 0) begin
      if (accept_state[lane] == ACCEPT_ON || accept_state[lane] == ACCEPT_TO_BLOCK_END) stall_seen[lane] = 1'b1;
      if (((accept_state[lane] == ACCEPT_ON && cycle - accept_since[lane] > ACCEPT_GRACE) ||
           accept_state[lane] == ACCEPT_TO_BLOCK_END) && backlog < BACKLOG_LIMIT - BACKLOG_SLACK)
        fail_once(lane, 2, $sformatf("lane %0d: word %0d not taken with %0d positions waiting for tokens (stall without token backlog)",
                                     lane, words_taken[lane], backlog));
    end
    if (token) check_token(lane);

    backlog = words_taken[lane] - positions_sent[lane];
    if (backlog > max_backlog[lane]) max_backlog[lane] = backlog;
    if (backlog > BACKLOG_LIMIT + BACKLOG_SLACK + held_positions(lane))
      fail_once(lane, 3, $sformatf("lane %0d: %0d positions taken ahead of the oldest unsent token (limit %0d plus %0d in the output stages)",
                                   lane, backlog, BACKLOG_LIMIT, held_positions(lane)));
    if (backlog < 0 && !lane_broken[lane]) begin
      fail($sformatf("lane %0d: tokens cover %0d positions more than the words taken", lane, -backlog));
      lane_broken[lane] = 1'b1;
    end

    if (block_end_count[lane] != 0 && !ready_ever_low[lane] && !latency_broken[lane] &&
        cycle - block_end_cycle[lane][block_end_head[lane]] > TOKEN_BOUND) begin
      fail($sformatf("lane %0d: last token of a block not sent %0d cycles after its last-byte word", lane, TOKEN_BOUND));
      latency_broken[lane] = 1'b1;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 1000) rst_high_edges++;
    end
    if (rst_low_edges >= RESET_SETTLE) core_checks_on = 1'b1;
    if (core_checks_on)
      for (int lane = 0; lane < LANES; lane++) check_lane(lane);
    if (rst_low_edges >= RESET_SETTLE)
      for (int lane = 0; lane < LANES; lane++) flush_lane(lane);
  end

  // watchdog

  initial begin
    real limit_us;
    limit_us = 600.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: run not finished after %0.1f us", limit_us));
  end

  // sequencing helpers

  logic [3:0] ctrl_shadow;

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic delay_random_phase(input real span);
    #(span * $urandom_range(999) / 1000.0);
  endtask

  task automatic wait_ns(input real span);
    if (span > 0.0) #(span);
  endtask

  function automatic string latency_text();
    return $sformatf("max last-token latency %0d %0d %0d %0d cycles (bound %0d)", max_latency[0], max_latency[1],
                     max_latency[2], max_latency[3], TOKEN_BOUND);
  endfunction

  // a repeated stream is complete when its tokens wrapped once for every pass of its words
  function automatic bit stream_sent(input int lane);
    if (driver_repeat) return expect_passes[lane] == driver_passes[lane] && expect_index[lane] == 0;
    return expect_mem[lane * EXPECT_DEPTH + expect_index[lane]] == END_OF_TOKENS;
  endfunction

  // test procedures, in a class so that each is compiled once

  class bench_tasks;

    static task load_case(input string name);
      string folder;
      void'($value$plusargs("case=%s", name));
      folder = {"tests/cases/", name, "/"};
      case_name = name;
      foreach (stream_mem[i]) stream_mem[i] = NO_ENTRY;
      foreach (expect_mem[i]) expect_mem[i] = NO_TOKEN;
      foreach (table_mem[i]) table_mem[i] = NO_VALUE;
      foreach (errors_mem[i]) errors_mem[i] = NO_VALUE;
      for (int lane = 0; lane < LANES; lane++) begin
        $readmemh($sformatf("%slane%0d.hex", folder, lane), stream_mem, lane * STREAM_DEPTH);
        $readmemh($sformatf("%sexpect%0d.hex", folder, lane), expect_mem, lane * EXPECT_DEPTH);
      end
      $readmemh({folder, "tables.hex"}, table_mem);
      $readmemh({folder, "errors.hex"}, errors_mem);

      for (int lane = 0; lane < LANES; lane++) begin
        int index;
        stream_words[lane] = 0;
        stream_swaps[lane] = 0;
        index = 0;
        while (index < STREAM_DEPTH && stream_mem[lane * STREAM_DEPTH + index][71:64] != CMD_END) begin
          if (stream_mem[lane * STREAM_DEPTH + index][71:64] > CMD_END) begin
            fatal($sformatf("case %s lane%0d.hex: entry %0d is missing or has an unknown command", name, lane, index));
            return;
          end
          if (stream_mem[lane * STREAM_DEPTH + index][71:64] == CMD_SWAP) stream_swaps[lane]++;
          else stream_words[lane]++;
          index++;
        end
        if (index == STREAM_DEPTH) begin
          fatal($sformatf("case %s lane%0d.hex: no end command within %0d entries", name, lane, STREAM_DEPTH));
          return;
        end
        if (stream_words[lane] == 0) begin
          fatal($sformatf("case %s lane%0d.hex: no candidate word", name, lane));
          return;
        end
        index = 0;
        while (index < EXPECT_DEPTH && expect_mem[lane * EXPECT_DEPTH + index] != END_OF_TOKENS) begin
          if (expect_mem[lane * EXPECT_DEPTH + index] == NO_TOKEN) begin
            fatal($sformatf("case %s expect%0d.hex: missing, or no FFFFFFFF terminator", name, lane));
            return;
          end
          index++;
        end
        if (index == EXPECT_DEPTH) begin
          fatal($sformatf("case %s expect%0d.hex: no terminator within %0d tokens", name, lane, EXPECT_DEPTH));
          return;
        end
        expect_tokens[lane] = index;
        if (errors_mem[lane] == NO_VALUE) begin
          fatal($sformatf("case %s errors.hex: missing or short", name));
          return;
        end
      end
      foreach (table_mem[i])
        if (table_mem[i] == NO_VALUE) begin
          fatal($sformatf("case %s tables.hex: missing or short (entry %0d)", name, i));
          return;
        end
      $display("case %s: words %0d %0d %0d %0d, tokens %0d %0d %0d %0d", name,
               stream_words[0], stream_words[1], stream_words[2], stream_words[3],
               expect_tokens[0], expect_tokens[1], expect_tokens[2], expect_tokens[3]);
    endtask

    static task set_ctrl(input logic [3:0] value);
      logic [3:0] changed;
      changed = value ^ ctrl_shadow;
      for (int lane = 0; lane < LANES; lane++)
        if (changed[lane]) accept_state[lane] = ACCEPT_CHANGING;
      write_check(CTRL_ADDR, {28'd0, value}, RESP_OKAY);
      for (int lane = 0; lane < LANES; lane++) begin
        if (changed[lane] && value[lane]) begin
          accept_state[lane] = ACCEPT_ON;
          accept_since[lane] = cycle;
        end else if (changed[lane]) begin
          accept_state[lane] = last_taken_end[lane] ? ACCEPT_OFF : ACCEPT_TO_BLOCK_END;
        end
      end
      ctrl_shadow = value;
    endtask

    static task wait_idle(input logic [3:0] mask, input int timeout_cycles);
      logic [31:0] status;
      int start;
      start = cycle;
      forever begin
        read_register(STATUS_ADDR, status);
        if ((status[3:0] & mask) == mask) break;
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("lanes %04b not idle %0d cycles after they were disabled (STATUS %08h)", mask, timeout_cycles, status));
          break;
        end
        clk_cycles(8);
      end
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && positions_sent[lane] != words_taken[lane])
          fail($sformatf("lane %0d reports idle with %0d of %0d positions sent", lane, positions_sent[lane], words_taken[lane]));
    endtask

    static task power_up_reset();
      rst_n = 1'b0;
      hresetn = 1'b0;
      clk_cycles(20);
      delay_random_phase(clk_period);
      hresetn = 1'b1;
      clk_cycles(3);
      delay_random_phase(clk_period);
      rst_n = 1'b1;
      hclk_cycles(8);
      read_check(ID_ADDR, RESP_OKAY, ID_VALUE);
    endtask

    static task start_lanes(input logic [3:0] mask);
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) begin
          expect_index[lane] = 0;
          expect_active[lane] = 1'b1;
          lane_broken[lane] = 1'b0;
          latency_broken[lane] = 1'b0;
          ready_ever_low[lane] = ready_mode[lane] != READY_HIGH;
          driver_abort[lane] = 1'b0;
          driver_busy[lane] = 1'b1;
          tokens_seen[lane] = 0;
          expect_passes[lane] = 0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        if (mask[lane])
          fork
            drive_lane(index);
          join_none
      end
    endtask

    static task wait_streams(input logic [3:0] mask, input int timeout_cycles);
      int start;
      bit pending;
      start = cycle;
      do begin
        pending = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (mask[lane] && driver_busy[lane]) pending = 1'b1;
        if (pending) clk_cycles(1);
        if (cycle - start > timeout_cycles) fatal($sformatf("candidate words of lanes %04b not all taken after %0d cycles",
                                                           mask, timeout_cycles));
      end while (pending);
      start = cycle;
      do begin
        pending = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (mask[lane] && !lane_broken[lane] && !stream_sent(lane)) pending = 1'b1;
        if (pending) clk_cycles(1);
        if (cycle - start > timeout_cycles) begin
          for (int lane = 0; lane < LANES; lane++)
            if (mask[lane] && !stream_sent(lane))
              fail($sformatf("lane %0d sent %0d of %0d tokens, next expected %s", lane, expect_index[lane],
                             expect_tokens[lane], token_text(expect_mem[lane * EXPECT_DEPTH + expect_index[lane]])));
          fatal("tokens missing");
        end
      end while (pending);
      clk_cycles(TOKEN_BOUND + 16);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && positions_sent[lane] != words_taken[lane] && !lane_broken[lane])
          fail($sformatf("lane %0d: tokens cover %0d positions, %0d words taken", lane, positions_sent[lane], words_taken[lane]));
    endtask

    static task check_error_counts(input logic [3:0] mask);
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) begin
          int expected;
          expected = int'(errors_mem[lane][15:0]) * (driver_passes[lane] > 0 ? driver_passes[lane] : 1);
          if (expected > 16'hFFFF) expected = 16'hFFFF;
          read_check(errors_addr(lane), RESP_OKAY, 32'(expected));
        end
      end
    endtask

    static task finish_lanes(input logic [3:0] mask);
      set_ctrl(ctrl_shadow & ~mask);
      wait_idle(mask, 4 * TOKEN_BOUND);
    endtask

    // table setup: table B goes to bank 1, swap, table A to bank 0, swap

    static task swap_idle_lanes(input logic [3:0] mask, input bit bank);
      logic [31:0] status;
      write_check(SWAP_ADDR, {28'd0, mask}, RESP_OKAY);
      read_register(STATUS_ADDR, status);
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane] && (status[4 + lane] != bank || status[8 + lane] || !status[lane]))
          fail($sformatf("lane %0d: after SWAP on the disabled idle lane STATUS is %08h, expected BANK %0d, ARMED 0, IDLE 1",
                         lane, status, bank));
      end
    endtask

    static task load_literal_table(input logic [3:0] mask, input int base, input int mode);
      if (mode == LOAD_INTERLEAVED) begin
        // halves of all lanes interleaved, with rejected and replaced halves in between
        for (int word = 0; word < 64; word++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (!mask[lane]) continue;
            if (word % 16 == 11) batch_write(literal_addr(lane, 2 * word), 32'h0002_0001);
            if (word % 16 == 12) batch_write(literal_addr(lane, 2 * ((word + 3) % 64)), 32'h0003_0003);
            batch_write(literal_addr(lane, 2 * word), literal_pair(lane, base, 4 * word));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (!mask[lane]) continue;
            if (word % 16 == 7) batch_write(literal_addr(lane, 2 * ((word + 1) % 64) + 1), 32'h0001_0001, RESP_ERROR);
            batch_write(literal_addr(lane, 2 * word + 1), literal_pair(lane, base, 4 * word + 2));
            if (word % 16 == 3) batch_write(literal_addr(lane, 2 * word + 1), 32'h0004_0004, RESP_ERROR);
          end

          // a low half held by another lane does not pair with a high half, which leaves the word as loaded
          if (word % 16 == 5) begin
            int holder;
            holder = -1;
            for (int lane = 0; lane < LANES; lane++) begin
              if (!mask[lane]) continue;
              if (holder < 0) begin
                holder = lane;
                batch_write(literal_addr(lane, 2 * word), 32'h0000_0000);
              end else begin
                batch_write(literal_addr(lane, 2 * word + 1), 32'h0000_0000, RESP_ERROR);
              end
            end
          end
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!mask[lane]) continue;
          for (int word = 0; word < 64; word++) begin
            logic [15:0] bound;
            logic [15:0] above;
            logic [31:0] low_half;
            logic [31:0] high_half;
            bound = 16'(LIT_BOUND);
            above = 16'(LIT_BOUND + 1);
            low_half = literal_pair(lane, base, 4 * word);
            high_half = literal_pair(lane, base, 4 * word + 2);
            if (mode == LOAD_BOUND && word == 0) begin
              batch_write(literal_addr(lane, 0), {bound, bound});
              batch_write(literal_addr(lane, 1), {bound, bound});
            end
            if (mode == LOAD_BOUND && word % 8 == 1) begin
              batch_write(literal_addr(lane, 2 * word), {bound, above}, RESP_ERROR);
              batch_write(literal_addr(lane, 2 * word), {above, bound}, RESP_ERROR);
            end
            batch_write(literal_addr(lane, 2 * word), low_half);
            if (mode == LOAD_BOUND && word % 8 == 1) begin
              batch_write(literal_addr(lane, 2 * word), {16'hFFFF, 16'h0000}, RESP_ERROR);
              batch_write(literal_addr(lane, 2 * word + 1), {high_half[31:16], above}, RESP_ERROR);
              batch_write(literal_addr(lane, 2 * word + 1), {above, high_half[15:0]}, RESP_ERROR);
            end
            batch_write(literal_addr(lane, 2 * word + 1), high_half);
            if (mode == LOAD_BOUND && word % 8 == 3) begin
              batch_write(literal_addr(lane, 2 * word), {16'd5, above}, RESP_ERROR);
              batch_write(literal_addr(lane, 2 * word + 1), 32'h0007_0007, RESP_ERROR);
            end
          end
        end
      end
      batch_wait();
    endtask

    static task setup_tables(input logic [3:0] mask, input int mode);
      load_literal_table(mask, 256, mode);
      swap_idle_lanes(mask, 1'b1);
      load_literal_table(mask, 0, mode);
      swap_idle_lanes(mask, 1'b0);
      load_length_bucket(mask);
    endtask

    static task load_length_bucket(input logic [3:0] mask);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) continue;
        for (int length = 4; length <= WINDOW; length++)
          batch_write(length_addr(lane, length), {16'($urandom), table_value(lane, 512 + length)});
        for (int bucket = 0; bucket < 16; bucket++)
          batch_write(bucket_addr(lane, bucket), {16'($urandom), table_value(lane, 576 + bucket)});
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) continue;
        for (int length = 4; length <= WINDOW; length++)
          batch_read(length_addr(lane, length), RESP_OKAY, {16'd0, table_value(lane, 512 + length)});
        for (int bucket = 0; bucket < 16; bucket++)
          batch_read(bucket_addr(lane, bucket), RESP_OKAY, {16'd0, table_value(lane, 576 + bucket)});
      end
      batch_wait();
    endtask

    static task run_case(input string name, input int mode);
      load_case(name);
      setup_tables(4'hF, mode);
      set_ctrl(4'hF);
      start_lanes(4'hF);
      wait_streams(4'hF, 40000);
      for (int lane = 0; lane < LANES; lane++) ready_mode[lane] = READY_HIGH;
      check_error_counts(4'hF);
    endtask


    // workload: throughput over the span in which every lane is offered words

    static task test_workload();
      int first;
      int last;
      int words;
      real figure;
      load_case("workload");
      setup_tables(4'hF, LOAD_PLAIN);
      set_ctrl(4'hF);
      measure_armed = 1'b1;
      start_lanes(4'hF);
      wait_streams(4'hF, 40000);
      measure_armed = 1'b0;

      // the lanes' streams differ in length, so the span ends at the first lane's last word
      first = take_cycle[0][0];
      last = take_cycle[0][measured_words[0] - 1];
      for (int lane = 1; lane < LANES; lane++) begin
        if (take_cycle[lane][0] < first) first = take_cycle[lane][0];
        if (take_cycle[lane][measured_words[lane] - 1] < last) last = take_cycle[lane][measured_words[lane] - 1];
      end
      words = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < measured_words[lane]; index++)
          if (take_cycle[lane][index] <= last) words++;
      figure = real'(words) / real'(last - first + 1);
      $display("workload: %0d words in cycles %0d to %0d, %s", words, first, last, latency_text());
      $display("FIGURE positions_per_cycle %0.3f", figure);
      check_error_counts(4'hF);
      finish_lanes(4'hF);
    endtask

    // gaps: bubbles in every window phase and an idle tail

    static task test_gaps();
      run_case("gaps", LOAD_PLAIN);
      clk_cycles(2 * TOKEN_BOUND);
      $display("gaps: %s", latency_text());
      finish_lanes(4'hF);
    endtask

    // backpressure: tok_ready held low for 500 cycles, then a token now and then, then random

    static task test_backpressure();
      load_case("backpressure");
      setup_tables(4'hF, LOAD_PLAIN);
      set_ctrl(4'hF);
      driver_repeat = 1'b1;
      ready_percent = TRICKLE_PERCENT;
      start_lanes(4'hF);
      clk_cycles(200);
      for (int lane = 0; lane < LANES; lane++) begin
        stall_seen[lane] = 1'b0;
        max_backlog[lane] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        fork
          begin
            clk_cycles(37 * index);
            ready_mode[index] = READY_LOW;
            clk_cycles(500);

            // a token now and then keeps the lane at the backlog limit, so every token taken lets
            // one word through the second entry of the input skid buffer
            ready_mode[index] = READY_RANDOM;
            clk_cycles(TRICKLE_CYCLES);
            ready_mode[index] = READY_HIGH;
          end
        join_none
      end
      clk_cycles(37 * LANES + 504);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!stall_seen[lane] || max_backlog[lane] < BACKLOG_LIMIT - BACKLOG_SLACK)
          fail($sformatf("lane %0d: tok_ready low for 500 cycles gave a backlog of only %0d positions (stall seen %0d)",
                         lane, max_backlog[lane], stall_seen[lane]));
      end
      $display("backpressure: largest backlog %0d %0d %0d %0d positions", max_backlog[0], max_backlog[1],
               max_backlog[2], max_backlog[3]);
      clk_cycles(TRICKLE_CYCLES + 200);
      ready_percent = 50;
      for (int lane = 0; lane < LANES; lane++) ready_mode[lane] = READY_RANDOM;
      clk_cycles(1500);
      for (int lane = 0; lane < LANES; lane++) ready_mode[lane] = READY_HIGH;
      driver_stop_repeat = 1'b1;
      wait_streams(4'hF, 40000);
      check_error_counts(4'hF);
      driver_repeat = 1'b0;
      finish_lanes(4'hF);
    endtask

    // price bound: writes at and above 0xFFFE / WINDOW

    static task test_pricebound();
      run_case("pricebound", LOAD_BOUND);
      finish_lanes(4'hF);
    endtask

    // swaps during traffic, on a disabled idle lane, and pending until a lane goes idle

    static task test_swap();
      logic [31:0] status;
      logic [3:0] bank;
      logic [3:0] pending;
      run_case("swap", LOAD_PLAIN);
      for (int lane = 0; lane < LANES; lane++) bank[lane] = 1'(stream_swaps[lane] % 2);
      read_check(STATUS_ADDR, RESP_OKAY, {20'd0, 4'b0000, bank, 4'b0000}, 32'h0000_0FFF);

      // lane 2 is used because table B would change the tokens of its first block
      pending = 4'b0100;

      // armed on an enabled lane after its last block: pending, and table writes are refused
      write_check(SWAP_ADDR, 32'(pending), RESP_OKAY);
      read_check(STATUS_ADDR, RESP_OKAY, {20'd0, pending, bank, 4'b0000}, 32'h0000_0FFF);
      read_check(SWAP_ADDR, RESP_OKAY, 32'(pending));
      write_check(literal_addr(2, 0), 32'h0001_0001, RESP_ERROR);
      write_check(literal_addr(2, 1), 32'h0001_0001, RESP_ERROR);
      write_check(SWAP_ADDR, 32'(pending), RESP_OKAY);
      read_check(STATUS_ADDR, RESP_OKAY, {20'd0, pending, bank, 4'b0000}, 32'h0000_0FFF);

      // the pending swap takes effect once the lane is disabled and idle
      set_ctrl(~pending);
      wait_idle(pending, 4 * TOKEN_BOUND);
      bank[2] = ~bank[2];
      read_check(STATUS_ADDR, RESP_OKAY, {20'd0, 4'b0000, bank, pending}, 32'h0000_0FFF);

      // table B is written again into the other bank, and the next stream starts on table A
      load_literal_table(pending, 256, LOAD_PLAIN);
      set_ctrl(4'hF);
      start_lanes(pending);
      wait_streams(pending, 40000);
      check_error_counts(pending);
      finish_lanes(pending);
      bank[2] = bank[2] ^ 1'(stream_swaps[2] % 2);
      read_check(STATUS_ADDR, RESP_OKAY, {20'd0, 4'b0000, bank, pending}, 32'h0000_0FFF);

      // a swap on a disabled idle lane completes before its write does
      finish_lanes(~pending);
      for (int lane = 0; lane < LANES; lane++) begin
        write_check(SWAP_ADDR, 32'(1 << lane), RESP_OKAY);
        bank[lane] = ~bank[lane];
        read_register(STATUS_ADDR, status);
        if (status[11:0] != {4'b0000, bank, 4'b1111})
          fail($sformatf("STATUS %08h after SWAP of disabled idle lane %0d, expected %03h", status, lane,
                         {4'b0000, bank, 4'b1111}));
      end
      write_check(SWAP_ADDR, 32'h0000_0000, RESP_OKAY);
      read_check(STATUS_ADDR, RESP_OKAY, {20'd0, 4'b0000, bank, 4'b1111});
    endtask

    // register map, access rules and interleaved table halves

    static task test_tables();
      idle_style = 1;
      load_case("random");

      // identification and rejected accesses
      batch_read(ID_ADDR, RESP_OKAY, ID_VALUE);
      batch_write(ID_ADDR, 32'h0000_0000, RESP_ERROR);
      batch_write(STATUS_ADDR, 32'hFFFF_FFFF, RESP_ERROR);
      batch_read(literal_addr(0, 0), RESP_ERROR);
      batch_read(literal_addr(3, 127), RESP_ERROR);
      begin
        logic [15:0] unmapped [9];
        unmapped = '{16'h0020, 16'h00FC, 16'h0200, 16'h03FC, 16'h0C00, 16'h0FFC, 16'h1800, 16'h8000, 16'hFFFC};
        foreach (unmapped[i]) begin
          batch_read(unmapped[i], RESP_ERROR);
          batch_write(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR);
        end
      end
      batch_write(16'h0005, 32'h0000_000F, RESP_ERROR);
      batch_write(16'h0006, 32'h0000_000F, RESP_ERROR);
      batch_read(16'h0007, RESP_ERROR);
      batch_write(length_addr(0, 4) + 16'd2, 32'h0000_1234, RESP_ERROR);
      batch_write(CTRL_ADDR, 32'h0000_000F, RESP_ERROR, 3'd0);
      batch_write(CTRL_ADDR, 32'h0000_000F, RESP_ERROR, 3'd1);
      batch_write(CTRL_ADDR, 32'h0000_000F, RESP_ERROR, 3'd3);
      batch_read(CTRL_ADDR, RESP_ERROR, 32'd0, 32'hFFFF_FFFF, 3'd1);
      batch_read(ID_ADDR, RESP_ERROR, 32'd0, 32'hFFFF_FFFF, 3'd0);
      batch_read(ID_ADDR, RESP_OKAY, ID_VALUE);
      batch_read(CTRL_ADDR, RESP_OKAY, 32'd0);
      batch_write(CTRL_ADDR, 32'hFFFF_FFF0, RESP_OKAY);
      batch_read(CTRL_ADDR, RESP_OKAY, 32'd0);
      batch_read(SWAP_ADDR, RESP_OKAY, 32'd0);
      batch_read(STATUS_ADDR, RESP_OKAY, 32'h0000_000F);
      for (int lane = 0; lane < LANES; lane++) begin
        batch_read(errors_addr(lane), RESP_OKAY, 32'd0);
        batch_write(errors_addr(lane), 32'hFFFF_FFFF, RESP_OKAY);
        batch_read(errors_addr(lane), RESP_OKAY, 32'd0);
      end
      batch_wait();

      // length and bucket table edges
      for (int lane = 0; lane < LANES; lane++) begin
        int rejected [4];
        rejected = '{0, 3, WINDOW + 1, 63};
        foreach (rejected[i]) begin
          batch_write(length_addr(lane, rejected[i]), 32'h0000_0101, RESP_ERROR);
          batch_read(length_addr(lane, rejected[i]), RESP_ERROR);
        end
        batch_read(length_addr(lane, 4), RESP_OKAY, 32'd0);
        batch_write(length_addr(lane, 4), 32'h0000_A5A5);
        batch_read(length_addr(lane, 4), RESP_OKAY, 32'h0000_A5A5);
        batch_write(length_addr(lane, WINDOW), 32'hFFFF_5A5A);
        batch_read(length_addr(lane, WINDOW), RESP_OKAY, 32'h0000_5A5A);
        batch_write(bucket_addr(lane, 0), 32'h0000_FFFF);
        batch_read(bucket_addr(lane, 0), RESP_OKAY, 32'h0000_FFFF);
        batch_write(bucket_addr(lane, 15), 32'h1234_8001);
        batch_read(bucket_addr(lane, 15), RESP_OKAY, 32'h0000_8001);
        batch_write(bucket_addr(lane, 16), 32'h0000_0101, RESP_ERROR);
        batch_read(bucket_addr(lane, 16), RESP_ERROR);
        batch_write(bucket_addr(lane, 63), 32'h0000_0101, RESP_ERROR);
        batch_read(bucket_addr(lane, 63), RESP_ERROR);
      end
      batch_wait();

      // enabled lanes refuse length and bucket writes
      set_ctrl(4'b0101);
      batch_write(length_addr(0, 4), 32'h0000_0BAD, RESP_ERROR);
      batch_write(bucket_addr(2, 15), 32'h0000_0BAD, RESP_ERROR);
      batch_write(length_addr(1, 4), 32'h0000_0111);
      batch_read(length_addr(0, 4), RESP_OKAY, 32'h0000_A5A5);
      batch_read(bucket_addr(2, 15), RESP_OKAY, 32'h0000_8001);
      batch_read(length_addr(1, 4), RESP_OKAY, 32'h0000_0111);
      batch_read(STATUS_ADDR, RESP_OKAY, 32'h0000_000A, 32'h0000_0FFF);
      batch_wait();
      set_ctrl(4'b0000);
      wait_idle(4'hF, 100);

      // a high half on its own is refused
      batch_write(literal_addr(2, 5), 32'h0001_0001, RESP_ERROR);
      batch_wait();

      // tables with interleaved halves, proven by the tokens
      setup_tables(4'hF, LOAD_INTERLEAVED);
      idle_style = 0;
      set_ctrl(4'hF);
      start_lanes(4'hF);
      clk_cycles(300);
      write_check(length_addr(1, 5), 32'h0000_0BAD, RESP_ERROR);
      write_check(bucket_addr(3, 2), 32'h0000_0BAD, RESP_ERROR);
      read_check(length_addr(1, 5), RESP_OKAY, {16'd0, table_value(1, 517)});
      read_check(bucket_addr(3, 2), RESP_OKAY, {16'd0, table_value(3, 578)});
      read_check(STATUS_ADDR, RESP_OKAY, 32'h0000_0000, 32'h0000_0FFF);
      wait_streams(4'hF, 40000);
      check_error_counts(4'hF);
      finish_lanes(4'hF);
    endtask

    // core reset alone in mid-traffic

    static task check_reset_values();
      batch_read(CTRL_ADDR, RESP_OKAY, 32'd0);
      batch_read(SWAP_ADDR, RESP_OKAY, 32'd0);
      batch_read(STATUS_ADDR, RESP_OKAY, 32'h0000_000F);
      batch_read(ID_ADDR, RESP_OKAY, ID_VALUE);
      for (int lane = 0; lane < LANES; lane++) begin
        batch_read(errors_addr(lane), RESP_OKAY, 32'd0);
        for (int length = 4; length <= WINDOW; length++) batch_read(length_addr(lane, length), RESP_OKAY, 32'd0);
        for (int bucket = 0; bucket < 16; bucket++) batch_read(bucket_addr(lane, bucket), RESP_OKAY, 32'd0);
      end
      batch_wait();
    endtask

    static task test_core_reset();
      int probe_words [8];
      bit rewrite [8];
      load_case("workload");
      setup_tables(4'hF, LOAD_PLAIN);
      set_ctrl(4'hF);
      start_lanes(4'hF);
      clk_cycles(300);
      ready_mode[1] = READY_LOW;
      ready_mode[3] = READY_LOW;
      clk_cycles(150);
      delay_random_phase(clk_period);
      rst_n = 1'b0;
      clk_cycles(RESET_SETTLE + 3);

      // accesses during the reset
      batch_read(CTRL_ADDR, RESP_ERROR);
      batch_write(CTRL_ADDR, 32'h0000_000F, RESP_ERROR);
      batch_write(length_addr(0, 5), 32'h0000_0123, RESP_ERROR);
      batch_read(STATUS_ADDR, RESP_ERROR);
      batch_read(ID_ADDR, RESP_OKAY, ID_VALUE);
      batch_write(SWAP_ADDR, 32'h0000_000F, RESP_ERROR);
      batch_write(literal_addr(0, 0), 32'h0001_0001, RESP_ERROR);
      batch_read(errors_addr(2), RESP_ERROR);
      batch_read(length_addr(2, WINDOW), RESP_ERROR);
      batch_write(errors_addr(1), 32'h0000_0000, RESP_ERROR);
      batch_read(ID_ADDR, RESP_OKAY, ID_VALUE);
      batch_wait();
      for (int lane = 0; lane < LANES; lane++) ready_mode[lane] = READY_HIGH;
      clk_cycles(20);
      delay_random_phase(clk_period);
      rst_n = 1'b1;

      // drivers keep offering words: nothing may be taken or sent
      clk_cycles(300);
      for (int lane = 0; lane < LANES; lane++) driver_abort[lane] = 1'b1;
      clk_cycles(4);
      ctrl_shadow = 4'h0;
      check_reset_values();

      // accesses from the first cycle after the reset ends to the point where the core sees them in reset
      for (int step = 0; step < 20; step++) begin
        int write_tag;
        int read_tag;
        int length;
        logic [15:0] value;
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        logic [31:0] rdata;
        length = 4 + step;
        value = 16'(16'h0F0F * (step + 1));
        delay_random_phase(clk_period);
        rst_n = 1'b0;
        clk_cycles(RESET_SETTLE + 4);
        @(posedge hclk);
        wait_ns(0.1);
        ahb_issue(1'b1, length_addr(0, length), {16'd0, value}, 3'd2, write_tag);
        ahb_issue(1'b0, CTRL_ADDR, 32'd0, 3'd2, read_tag);
        wait_ns(0.6 * step);
        rst_n = 1'b1;
        ahb_wait(write_tag, write_resp, rdata);
        ahb_wait(read_tag, read_resp, rdata);
        if (write_resp == RESP_ABORTED || write_resp == RESP_PENDING) fail("write after rst_n got no response");
        if (read_resp == RESP_OKAY && rdata != 32'd0) fail($sformatf("CTRL read just after rst_n: %08h", rdata));
        if (read_resp == RESP_ABORTED) fail("read after rst_n got no response");
        clk_cycles(8);
        read_check(length_addr(0, length), RESP_OKAY, write_resp == RESP_OKAY ? {16'd0, value} : 32'd0);
        $display("core reset released %0.1f ns after the request: write %s, read %s", 0.6 * step,
                 response_name(write_resp), response_name(read_resp));
      end

      // literal price writes cut by rst_n: one answered ERROR must leave its SRAM word as it was
      load_case("swap");
      setup_tables(4'hF, LOAD_PLAIN);
      used_words(0, probe_words);
      for (int step = 0; step < 8; step++) begin
        int tag;
        logic [1:0] resp;
        logic [31:0] rdata;
        write_check(literal_addr(0, 2 * probe_words[step]), 32'h0000_0000, RESP_OKAY);
        ahb_issue(1'b1, literal_addr(0, 2 * probe_words[step] + 1), 32'h0000_0000, 3'd2, tag);
        ahb_wait_accepted(tag);
        wait_ns(2.0 * step + clk_period * $urandom_range(99) / 100.0);
        rst_n = 1'b0;
        ahb_wait(tag, resp, rdata);
        clk_cycles(RESET_SETTLE + 4);
        delay_random_phase(clk_period);
        rst_n = 1'b1;
        clk_cycles(8);
        if (resp != RESP_OKAY && resp != RESP_ERROR)
          fail($sformatf("LITPRICE write cut by rst_n: %s", response_name(resp)));
        rewrite[step] = resp == RESP_OKAY;
        $display("core reset %0.1f ns after a LITPRICE address phase: %s", 2.0 * step, response_name(resp));
      end
      ctrl_shadow = 4'h0;

      // reload every table but bank 1 of lane 0, where only the words answered OKAY are put back
      for (int step = 0; step < 8; step++) begin
        if (!rewrite[step]) continue;
        batch_write(literal_addr(0, 2 * probe_words[step]), literal_pair(0, 256, 4 * probe_words[step]));
        batch_write(literal_addr(0, 2 * probe_words[step] + 1), literal_pair(0, 256, 4 * probe_words[step] + 2));
      end
      batch_wait();
      load_literal_table(4'b1110, 256, LOAD_PLAIN);
      swap_idle_lanes(4'hF, 1'b1);
      load_literal_table(4'hF, 0, LOAD_PLAIN);
      swap_idle_lanes(4'hF, 1'b0);
      load_length_bucket(4'hF);

      // the streams run from their start, lane 0 with table B after its swap marker
      set_ctrl(4'hF);
      start_lanes(4'hF);
      wait_streams(4'hF, 40000);
      check_error_counts(4'hF);
      finish_lanes(4'hF);
    endtask

    // the eight literal price words of a lane that the bytes after its swap marker use most
    static task used_words(input int lane, output int words [8]);
      int count [64];
      bit swapped;
      foreach (count[i]) count[i] = 0;
      swapped = 1'b0;
      for (int index = 0; index < STREAM_DEPTH; index++) begin
        logic [71:0] entry;
        entry = stream_mem[lane * STREAM_DEPTH + index];
        if (entry[71:64] == CMD_END) break;
        if (entry[71:64] == CMD_SWAP) swapped = 1'b1;
        else if (swapped) count[entry[7:2]]++;
      end
      for (int rank = 0; rank < 8; rank++) begin
        int best;
        best = 0;
        for (int word = 1; word < 64; word++)
          if (count[word] > count[best]) best = word;
        words[rank] = best;
        count[best] = -1;
      end
    endtask

    // fabric reset alone, lanes 0 to 2 streaming

    static task test_fabric_reset();
      logic [15:0] length_shadow [64];
      logic [31:0] status;
      bit bank;
      realtime latency;
      realtime latency_max;
      realtime executed_by;
      int executed;
      int outcome [4];
      int held_writes;
      load_case("workload");
      setup_tables(4'hF, LOAD_PLAIN);
      set_ctrl(4'h7);
      driver_repeat = 1'b1;
      start_lanes(4'h7);
      for (int length = 4; length <= WINDOW; length++) length_shadow[length] = table_value(3, 512 + length);

      // hresetn one hclk cycle or more after a crossing write, phase swept over a clk period
      outcome = '{0, 0, 0, 0};
      for (int step = 0; step < 64; step++) begin
        int tag;
        int length;
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [1:0] resp;
        logic [31:0] rdata;
        realtime target;
        length = 4 + step % (WINDOW - 3);
        old_value = length_shadow[length];
        new_value = ~old_value ^ 16'(step);
        ahb_issue(1'b1, length_addr(3, length), {16'd0, new_value}, 3'd2, tag);
        ahb_wait_accepted(tag);
        target = ahb_accept_time[tag] + hclk_period * (1 + step / 16) + clk_period * (step % 16) / 16.0;
        if (target > $realtime) wait_ns(target - $realtime);
        hresetn = 1'b0;
        wait_ns(hclk_period * (1 + step % 3) + 0.3);
        hresetn = 1'b1;
        ahb_wait(tag, resp, rdata);
        hclk_cycles(6);
        read_register(length_addr(3, length), rdata);
        outcome[resp]++;
        if (resp == RESP_ERROR) fail($sformatf("LENPRICE write under hresetn answered ERROR (step %0d)", step));
        if (resp == RESP_OKAY && rdata[15:0] != new_value)
          fail($sformatf("LENPRICE write under hresetn answered OKAY but reads %04h, written %04h (step %0d)",
                         rdata[15:0], new_value, step));
        if (resp == RESP_ABORTED && rdata[15:0] != new_value && rdata[15:0] != old_value)
          fail($sformatf("LENPRICE write cut by hresetn left %04h, neither old %04h nor new %04h (step %0d)",
                         rdata[15:0], old_value, new_value, step));
        if (rdata[31:16] != 16'd0) fail($sformatf("LENPRICE reads %08h, upper bits not zero", rdata));
        length_shadow[length] = rdata[15:0];
      end
      $display("fabric reset after a write: %0d completed, %0d cut", outcome[RESP_OKAY], outcome[RESP_ABORTED]);

      // time from an address phase to the core acting on it, seen through a CTRL write that lets lane 3 take a word
      for (int index = 0; index < 16; index++) expect_mem[3 * EXPECT_DEPTH + index] = PROBE_TOKEN;
      expect_mem[3 * EXPECT_DEPTH + 16] = END_OF_TOKENS;
      expect_index[3] = 0;
      expect_active[3] = 1'b1;
      lane_broken[3] = 1'b0;
      tokens_seen[3] = 0;
      executed_by = 0.0;
      for (int step = 0; step < 16; step++) begin
        int tag;
        int taken;
        logic [1:0] resp;
        logic [31:0] rdata;
        realtime delay;
        @(posedge clk);
        cand_valid[3] <= 1'b1;
        cand_data[3] <= PROBE_WORD;
        hclk_cycles($urandom_range(3));
        wait_ns(hclk_period * $urandom_range(99) / 100.0);
        taken = words_taken[3];
        accept_state[3] = ACCEPT_CHANGING;
        ahb_issue(1'b1, CTRL_ADDR, 32'h0000_000F, 3'd2, tag);
        do @(posedge clk);
        while (!cand_ready_seen[3]);
        cand_valid[3] <= 1'b0;
        cand_data[3] <= {$urandom, $urandom};
        ahb_wait_accepted(tag);
        delay = $realtime - ahb_accept_time[tag];
        if (delay > executed_by) executed_by = delay;
        ahb_wait(tag, resp, rdata);
        if (resp != RESP_OKAY) fail($sformatf("CTRL write enabling lane 3: %s", response_name(resp)));
        accept_state[3] = ACCEPT_ON;
        accept_since[3] = cycle;
        ctrl_shadow = 4'hF;
        set_ctrl(4'h7);
        wait_idle(4'b1000, 4 * TOKEN_BOUND);
      end
      if (tokens_seen[3] != 16) fail($sformatf("lane 3 sent %0d tokens for 16 probe words", tokens_seen[3]));
      expect_active[3] = 1'b0;
      $display("fabric reset: the core acts on a request within %0.3f ns of its address phase", executed_by);

      // short hresetn pulses around a SWAP of the disabled idle lane 3
      read_register(STATUS_ADDR, status);
      bank = status[7];
      latency_max = 0.0;
      for (int step = 0; step < 4; step++) begin
        int tag;
        logic [1:0] resp;
        logic [31:0] rdata;
        ahb_issue(1'b1, SWAP_ADDR, 32'h0000_0008, 3'd2, tag);
        ahb_wait(tag, resp, rdata);
        if (resp != RESP_OKAY) fail("SWAP of the disabled idle lane 3 not OKAY");
        latency = ahb_end_time[tag] - ahb_accept_time[tag];
        if (latency > latency_max) latency_max = latency;
        bank = ~bank;
        hclk_cycles($urandom_range(3));
      end
      read_check(STATUS_ADDR, RESP_OKAY, {24'd0, bank, 7'b000_1000}, 32'h0000_0888);

      // a pulse that starts after the core acted must leave exactly one flip, whether the access completed or not
      outcome = '{0, 0, 0, 0};
      executed = 0;
      for (int step = 0; step < 64; step++) begin
        int tag;
        logic [1:0] resp;
        logic [31:0] rdata;
        realtime offset;
        realtime target;
        offset = (latency_max + 2.0 * hclk_period) * step / 64.0;
        ahb_issue(1'b1, SWAP_ADDR, 32'h0000_0008, 3'd2, tag);
        ahb_wait_accepted(tag);
        target = ahb_accept_time[tag] + offset;
        if (target > $realtime) wait_ns(target - $realtime);
        hresetn = 1'b0;
        wait_ns(hclk_period + 0.1 + 0.4 * (step % 2));
        hresetn = 1'b1;
        ahb_wait(tag, resp, rdata);
        hclk_cycles(6);
        read_register(STATUS_ADDR, status);
        outcome[resp]++;
        if (status[11]) fail($sformatf("lane 3 ARMED after a SWAP on the disabled idle lane (step %0d)", step));
        if (resp == RESP_ERROR) fail($sformatf("SWAP with a short hresetn pulse answered ERROR (step %0d)", step));
        if ((resp == RESP_OKAY || offset > executed_by) && status[7] == bank)
          fail($sformatf("SWAP %s, hresetn pulse %0.3f ns after its address phase: BANK of lane 3 unchanged, so the core acted twice or not at all",
                         response_name(resp), offset));
        if (offset > executed_by) executed++;
        bank = status[7];
      end
      $display("short hresetn pulse after a SWAP: %0d completed, %0d cut, %0d after the core acted", outcome[RESP_OKAY],
               outcome[RESP_ABORTED], executed);
      if (executed < 4) fail("too few hresetn pulses fell after the core acted on the SWAP");

      // accesses whose address phase completes while the fabric reset is still held. The synchronizer
      // holds that reset over the first two hclk edges after hresetn rises, so a write accepted within two
      // hclk periods of the rise was recorded during the reset.
      master_raw_reset = 1'b1;
      held_writes = 0;
      for (int step = 0; step < 12; step++) begin
        int tags [3];
        int length;
        int delay;
        int count;
        realtime rise_time;
        logic [15:0] first_addr;
        logic [31:0] first_value;
        logic [15:0] value;
        logic [1:0] resp;
        logic [31:0] rdata;
        length = 4 + 2 * step;
        value = 16'(16'h0F0F ^ (16'h1357 * (step + 1)));
        delay = (step / 2) % 4;
        @(posedge hclk);
        wait_ns(0.3);
        hresetn = 1'b0;
        hclk_cycles(4 + step % 3);
        wait_ns(hclk_period - 0.2 - 0.6 * (step / 8));
        hresetn = 1'b1;
        rise_time = $realtime;
        if (delay > 0) begin
          hclk_cycles(delay);
          wait_ns(0.1);
        end
        count = 0;
        first_addr = step % 4 == 1 ? CTRL_ADDR : ID_ADDR;
        first_value = step % 4 == 1 ? 32'h0000_0007 : ID_VALUE;
        if (step % 2 == 1 || step == 8) begin
          ahb_issue(1'b0, first_addr, 32'd0, 3'd2, tags[0]);
          count = 1;
        end
        ahb_issue(1'b1, length_addr(3, length), {16'd0, value}, 3'd2, tags[count]);
        ahb_issue(1'b0, length_addr(3, length), 32'd0, 3'd2, tags[count + 1]);
        for (int index = 0; index < count + 2; index++) begin
          ahb_wait(tags[index], resp, rdata);
          if (resp != RESP_OKAY)
            fail($sformatf("access %0d issued %0d cycles after hresetn rose: %s", index, delay, response_name(resp)));
          else if (index == 0 && count == 1 && rdata != first_value)
            fail($sformatf("%s read issued %0d cycles after hresetn rose: %08h, expected %08h", register_name(first_addr),
                           delay, rdata, first_value));
          else if (index == count + 1 && rdata != {16'd0, value})
            fail($sformatf("LENPRICE written %0d cycles after hresetn rose reads %08h, expected %08h", delay, rdata,
                           {16'd0, value}));
        end
        if (ahb_accept_time[tags[count]] < rise_time + 2.0 * hclk_period) held_writes++;
        length_shadow[length] = value;
      end
      $display("fabric reset: %0d LENPRICE writes recorded while the fabric reset was held", held_writes);
      if (held_writes == 0) fail("no LENPRICE write had its address phase complete while the fabric reset was held");

      // a second short hresetn pulse as the crossing reset of the first ends, with an address phase that
      // completes under it, started at each eighth of a clk period after an hclk edge that the clocks offer
      for (int step = 0; step < 32; step++) begin
        int tags [2];
        int length;
        int first_edges;
        int gap_edges;
        int eighth;
        int tries;
        realtime edge_time;
        realtime rise_time;
        logic [15:0] value;
        logic [1:0] resp;
        logic [31:0] rdata;
        length = 4 + step % (WINDOW - 3);
        value = 16'(16'h3C5A ^ (16'h0F1D * (step + 1)));
        first_edges = step / 8 == 1 ? 2 : 1;
        gap_edges = step / 8 == 0 ? 3 : step / 8 == 3 ? 4 : 2;
        tries = 0;
        do begin
          @(posedge hclk);
          edge_time = $realtime;
          @(posedge clk);
          eighth = int'($floor(($realtime - edge_time) * 8.0 / clk_period)) % 8;
          tries++;
        end while (eighth != step % 8 && tries < 12);
        @(posedge hclk);
        wait_ns(0.3);
        hresetn = 1'b0;
        hclk_cycles(first_edges);
        wait_ns(0.3);
        hresetn = 1'b1;
        hclk_cycles(gap_edges);
        wait_ns(0.3);
        hresetn = 1'b0;
        hclk_cycles(1);
        wait_ns(0.3);
        hresetn = 1'b1;
        rise_time = $realtime;
        ahb_issue(1'b1, length_addr(3, length), {16'd0, value}, 3'd2, tags[0]);
        ahb_issue(1'b0, length_addr(3, length), 32'd0, 3'd2, tags[1]);
        ahb_wait(tags[0], resp, rdata);
        if (ahb_accept_time[tags[0]] >= rise_time + 2.0 * hclk_period)
          fail($sformatf("LENPRICE write after a second hresetn pulse not recorded during the fabric reset (step %0d)", step));
        if (resp != RESP_OKAY)
          fail($sformatf("LENPRICE write under a second hresetn pulse %0d cycles after the first: %s (step %0d)",
                         gap_edges, response_name(resp), step));
        ahb_wait(tags[1], resp, rdata);
        if (resp != RESP_OKAY || rdata != {16'd0, value})
          fail($sformatf("LENPRICE read after a second hresetn pulse: %s %08h, written %08h (step %0d)",
                         response_name(resp), rdata, {16'd0, value}, step));
        length_shadow[length] = value;
      end
      master_raw_reset = 1'b0;

      // core-side registers kept their values
      for (int length = 4; length <= WINDOW; length++)
        batch_read(length_addr(3, length), RESP_OKAY, {16'd0, length_shadow[length]});
      for (int bucket = 0; bucket < 16; bucket++)
        batch_read(bucket_addr(3, bucket), RESP_OKAY, {16'd0, table_value(3, 576 + bucket)});
      batch_read(CTRL_ADDR, RESP_OKAY, 32'h0000_0007);
      batch_read(STATUS_ADDR, RESP_OKAY, {24'd0, bank, 7'b000_1000}, 32'h0000_0FFF);
      batch_wait();

      driver_stop_repeat = 1'b1;
      wait_streams(4'h7, 40000);
      $display("fabric reset: lanes ran %0d %0d %0d passes of their streams", driver_passes[0], driver_passes[1],
               driver_passes[2]);
      check_error_counts(4'h7);
      driver_repeat = 1'b0;
      finish_lanes(4'h7);

      // short hresetn pulses across a SWAP of lanes 0 and 3, with the core acting before, during or after
      // its own reset. Lane 0 is enabled with no block, so the SWAP only arms it and ARMED shows that the
      // core acted. Lane 3 is disabled and idle, so its BANK flips each time the core acts.
      set_ctrl(4'h1);
      read_register(STATUS_ADDR, status);
      bank = status[7];
      outcome = '{0, 0, 0, 0};
      executed = 0;
      for (int step = 0; step < 48; step++) begin
        int tag;
        logic [1:0] resp;
        logic [31:0] rdata;
        realtime offset;
        realtime target;
        offset = (latency_max + 2.0 * hclk_period) * step / 48.0;
        ahb_issue(1'b1, SWAP_ADDR, 32'h0000_0009, 3'd2, tag);
        ahb_wait_accepted(tag);
        target = ahb_accept_time[tag] + offset;
        if (target > $realtime) wait_ns(target - $realtime);
        hresetn = 1'b0;
        wait_ns(hclk_period + 0.1 + 0.4 * (step % 2));
        hresetn = 1'b1;
        ahb_wait(tag, resp, rdata);
        hclk_cycles(6);
        read_register(STATUS_ADDR, status);
        outcome[resp]++;
        if (resp == RESP_ERROR) fail($sformatf("SWAP with a short hresetn pulse answered ERROR (step %0d)", step));
        if (status[11]) fail($sformatf("lane 3 ARMED after a SWAP on the disabled idle lane (step %0d)", step));
        if (status[8] && status[7] == bank)
          fail($sformatf("SWAP %s, hresetn pulse %0.3f ns after its address phase: lane 0 ARMED but BANK of lane 3 unchanged, so the core acted twice",
                         response_name(resp), offset));
        if (!status[8] && status[7] != bank)
          fail($sformatf("SWAP %s: BANK of lane 3 flipped but lane 0 not ARMED (step %0d)", response_name(resp), step));
        if (!status[8] && resp == RESP_OKAY) fail($sformatf("SWAP answered OKAY but not done (step %0d)", step));
        if (status[8] && resp == RESP_ABORTED) executed++;
        bank = status[7];

        // lane 0's pending swap takes effect when it is disabled and idle
        if (status[8]) begin
          set_ctrl(4'h0);
          wait_idle(4'h1, 4 * TOKEN_BOUND);
          set_ctrl(4'h1);
        end
      end
      $display("short hresetn pulse across a SWAP of lanes 0 and 3: %0d completed, %0d cut, %0d cut after the core acted",
               outcome[RESP_OKAY], outcome[RESP_ABORTED], executed);
      if (executed < 4) fail("too few hresetn pulses cut a SWAP after the core acted on it");
      finish_lanes(4'h1);
    endtask

    // blocks with candidates past their end

    static task test_errors();
      run_case("errors", LOAD_PLAIN);
      for (int lane = 0; lane < LANES; lane++) begin
        write_check(errors_addr(lane), 32'h0000_0001, RESP_OKAY);
        read_check(errors_addr(lane), RESP_OKAY, 32'd0);
      end
      finish_lanes(4'hF);
    endtask

    // random input gaps and random tok_ready

    static task test_random_timing(input string name);
      extra_gap_percent = 5 + $urandom_range(20);
      ready_percent = 40 + $urandom_range(50);
      for (int lane = 0; lane < LANES; lane++) ready_mode[lane] = READY_RANDOM;
      $display("%s: extra gaps %0d%%, tok_ready high %0d%%", name, extra_gap_percent, ready_percent);
      run_case(name, LOAD_PLAIN);
      finish_lanes(4'hF);
    endtask

    // ENABLE cleared in mid-block, then set again

    static function int mid_block_word(input int lane, input int first_word, input int remaining);
      int word;
      int block_start;
      word = 0;
      block_start = 0;
      for (int index = 0; index < STREAM_DEPTH; index++) begin
        logic [71:0] entry;
        entry = stream_mem[lane * STREAM_DEPTH + index];
        if (entry[71:64] == CMD_END) break;
        if (entry[71:64] == CMD_SWAP) continue;
        if (entry[52]) begin
          if (word - block_start + 1 >= remaining + 8 && block_start + 4 >= first_word) return block_start + 4;
          block_start = word + 1;
        end
        word++;
      end
      return -1;
    endfunction

    static task test_disable();
      int pause_word [LANES];
      int taken_at_disable [LANES];
      int start;
      load_case("workload");
      setup_tables(4'hF, LOAD_PLAIN);
      set_ctrl(4'hF);
      pause_word[1] = mid_block_word(1, 300, 40);
      pause_word[3] = mid_block_word(3, 600, 40);
      if (pause_word[1] < 0 || pause_word[3] < 0) fatal("case workload has no block long enough for the disable test");
      driver_pause_at[1] = pause_word[1];
      driver_pause_at[3] = pause_word[3];
      start_lanes(4'hF);
      start = cycle;
      while (!(driver_paused[1] && driver_paused[3])) begin
        clk_cycles(1);
        if (cycle - start > 20000) fatal("lane drivers never reached their pause words");
      end
      clk_cycles(4);

      // disable lanes 1 and 3 in the middle of a block
      set_ctrl(4'b0101);
      for (int lane = 0; lane < LANES; lane++) taken_at_disable[lane] = words_taken[lane];
      write_check(length_addr(1, 4), 32'h0000_0BAD, RESP_ERROR);
      write_check(length_addr(0, 4), 32'h0000_0BAD, RESP_ERROR);
      write_check(bucket_addr(3, 1), 32'h0000_0BAD, RESP_ERROR);
      read_check(STATUS_ADDR, RESP_OKAY, 32'h0000_0000, 32'h0000_000F);
      driver_resume[1] = 1'b1;
      driver_resume[3] = 1'b1;

      // the lanes take the rest of the block, then stop
      start = cycle;
      while (accept_state[1] != ACCEPT_OFF || accept_state[3] != ACCEPT_OFF) begin
        if (accept_state[3] == ACCEPT_OFF) ready_mode[3] = READY_LOW;
        clk_cycles(1);
        if (cycle - start > 2000) fatal("disabled lanes never reached the end of their block");
      end
      ready_mode[3] = READY_LOW;
      for (int lane = 1; lane < LANES; lane += 2)
        if (words_taken[lane] - taken_at_disable[lane] < 8)
          fail($sformatf("lane %0d took only %0d words after ENABLE was cleared in mid-block", lane,
                         words_taken[lane] - taken_at_disable[lane]));
      $display("disable: lanes 1 and 3 took %0d and %0d words after ENABLE was cleared",
               words_taken[1] - taken_at_disable[1], words_taken[3] - taken_at_disable[3]);

      // lane 3 keeps its tokens, so it stays busy
      write_check(length_addr(3, 4), 32'h0000_0BAD, RESP_ERROR);
      read_check(STATUS_ADDR, RESP_OKAY, 32'h0000_0000, 32'h0000_0008);
      wait_idle(4'b0010, 4 * TOKEN_BOUND);
      write_check(length_addr(1, 4), {16'd0, table_value(1, 516)}, RESP_OKAY);
      ready_mode[3] = READY_HIGH;
      wait_idle(4'b1010, 4 * TOKEN_BOUND);
      write_check(length_addr(3, 4), {16'd0, table_value(3, 516)}, RESP_OKAY);
      read_check(length_addr(0, 4), RESP_OKAY, {16'd0, table_value(0, 516)});
      read_check(length_addr(1, 4), RESP_OKAY, {16'd0, table_value(1, 516)});
      read_check(bucket_addr(3, 1), RESP_OKAY, {16'd0, table_value(3, 577)});
      clk_cycles(300);

      // enable again: the streams continue where they stopped
      set_ctrl(4'hF);
      wait_streams(4'hF, 40000);
      check_error_counts(4'hF);
      finish_lanes(4'hF);
    endtask

  endclass

  // run control

  initial begin : main
    string test;
    int seed;
    $timeformat(-9, 3, " ns", 12);
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    hclk_period = 2.5;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace_lanes = 4'h0;
    void'($value$plusargs("trace=%h", trace_lanes));

    rst_n = 1'b0;
    hresetn = 1'b0;
    cand_valid = 4'h0;
    cand_data = '0;
    hsel = 1'b0;
    haddr = 16'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    ahb_queue.delete();
    batch.delete();
    ahb_next_tag = 0;
    foreach (ahb_resp[i]) ahb_resp[i] = RESP_OKAY;
    foreach (ahb_accepted[i]) ahb_accepted[i] = 1'b0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    master_sync = 2'b00;
    master_raw_reset = 1'b0;
    idle_style = 0;
    dut_data_phase = 1'b0;
    dut_phase_kind = KIND_IDLE;
    hresetn_low_edges = 0;
    hresetn_high_edges = 0;
    fabric_checks_on = 1'b0;
    error_first_seen = 1'b0;
    cycle = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    core_checks_on = 1'b0;
    measure_armed = 1'b0;
    driver_repeat = 1'b0;
    driver_stop_repeat = 1'b0;
    extra_gap_percent = 0;
    ready_percent = 100;
    ctrl_shadow = 4'h0;
    tok_ready = 4'hF;
    for (int lane = 0; lane < LANES; lane++) begin
      flush_lane(lane);
      ready_mode[lane] = READY_HIGH;
      driver_busy[lane] = 1'b0;
      driver_abort[lane] = 1'b0;
      driver_pause_at[lane] = -1;
      driver_paused[lane] = 1'b0;
      driver_resume[lane] = 1'b0;
      driver_passes[lane] = 0;
      expect_index[lane] = 0;
      expect_passes[lane] = 0;
      lane_broken[lane] = 1'b0;
      accept_since[lane] = 0;
      held_data[lane] = 32'd0;
      for (int rule = 0; rule < 8; rule++) reported[lane][rule] = 1'b0;
      block_end_head[lane] = 0;
      max_backlog[lane] = 0;
      max_latency[lane] = 0;
      stall_seen[lane] = 1'b0;
      tokens_seen[lane] = 0;
      measured_words[lane] = 0;
    end

    $display("lzp_slice_tb: test %s, seed %0d, WINDOW %0d, clk %0.3f ns, hclk %0.3f ns", test, seed, WINDOW,
             clk_period, hclk_period);
    bench_tasks::power_up_reset();
    case (test)
      "workload": bench_tasks::test_workload();
      "gaps": bench_tasks::test_gaps();
      "backpressure": bench_tasks::test_backpressure();
      "pricebound": bench_tasks::test_pricebound();
      "swap": bench_tasks::test_swap();
      "tables": bench_tasks::test_tables();
      "core_reset": bench_tasks::test_core_reset();
      "fabric_reset": bench_tasks::test_fabric_reset();
      "errors": bench_tasks::test_errors();
      "ties": bench_tasks::test_random_timing("ties");
      "random": bench_tasks::test_random_timing("random");
      "disable": bench_tasks::test_disable();
      default: fatal($sformatf("unknown test %s", test));
    endcase

    clk_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      if (tok_valid[lane]) fail($sformatf("lane %0d still offers a token at the end of the run", lane));
    $display("run %s: %0d cycles, %0t", test, cycle, $realtime);
    if (failure_log::count != 0) $display("BENCH FAIL: %0d failures", failure_log::count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
