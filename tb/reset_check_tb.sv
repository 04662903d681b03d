module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = lzp_pkg::WINDOW;
  localparam int LANES = 4;
  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime INPUT_DELAY = 0.2;
  // the reset synchronizers have two stages, so the third edge is the first that sees the reset
  localparam int SYNC_EDGES = 3;
  localparam int RESET_CLK_CYCLES = 40;
  localparam int HRESET_RELEASE_GAP = 7;
  localparam int RESET_AFTER_CYCLES = 70;
  localparam int AHB_TIMEOUT = 200;
  localparam int TOKEN_TIMEOUT = 3 * WINDOW + 32 + 200;
  localparam int REPORT_LIMIT = 10;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] SWAP_ADDR = 16'h0008;
  localparam logic [15:0] STATUS_ADDR = 16'h000C;
  localparam logic [15:0] ERRORS_ADDR = 16'h0010;
  localparam logic [15:0] LENPRICE_ADDR = 16'h0400;
  localparam logic [15:0] BKTPRICE_ADDR = 16'h0800;
  localparam logic [15:0] LITPRICE_ADDR = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0100 | 32'(WINDOW);

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic cand_valid [LANES];
  logic [63:0] cand_data [LANES];
  wire cand_ready [LANES];
  wire tok_valid [LANES];
  wire [31:0] tok_data [LANES];
  logic tok_ready [LANES];
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'd0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic data_phase = 1'b0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [7:0] scan_out;

  // the interconnect: our own hreadyout during our data phase
  assign hready = data_phase ? hreadyout : 1'b1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      cand_valid[lane] = 1'b0;
      cand_data[lane] = '0;
      tok_ready[lane] = 1'b1;
    end
  end

  lzp_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cand0_valid(cand_valid[0]),
    .cand0_data(cand_data[0]),
    .cand0_ready(cand_ready[0]),
    .cand1_valid(cand_valid[1]),
    .cand1_data(cand_data[1]),
    .cand1_ready(cand_ready[1]),
    .cand2_valid(cand_valid[2]),
    .cand2_data(cand_data[2]),
    .cand2_ready(cand_ready[2]),
    .cand3_valid(cand_valid[3]),
    .cand3_data(cand_data[3]),
    .cand3_ready(cand_ready[3]),
    .tok0_valid(tok_valid[0]),
    .tok0_data(tok_data[0]),
    .tok0_ready(tok_ready[0]),
    .tok1_valid(tok_valid[1]),
    .tok1_data(tok_data[1]),
    .tok1_ready(tok_ready[1]),
    .tok2_valid(tok_valid[2]),
    .tok2_data(tok_data[2]),
    .tok2_ready(tok_ready[2]),
    .tok3_valid(tok_valid[3]),
    .tok3_data(tok_data[3]),
    .tok3_ready(tok_ready[3]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // unknown-value monitors, armed once each synchronized reset is seen
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  bit core_in_reset = 1'b1;
  bit fabric_in_reset = 1'b1;
  int core_samples = 0;
  int fabric_samples = 0;
  int control_errors = 0;
  int data_errors = 0;
  int reset_value_errors = 0;
  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%t: %s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(cand_ready[lane])) begin
          control_errors++;
          report($sformatf("cand%0d_ready is %b", lane, cand_ready[lane]));
        end
        if ($isunknown(tok_valid[lane])) begin
          control_errors++;
          report($sformatf("tok%0d_valid is %b", lane, tok_valid[lane]));
        end
        if ($isunknown(tok_data[lane])) begin
          data_errors++;
          report($sformatf("tok%0d_data is %h", lane, tok_data[lane]));
        end
        if (core_in_reset && (cand_ready[lane] !== 1'b0 || tok_valid[lane] !== 1'b0 || tok_data[lane] !== '0)) begin
          reset_value_errors++;
          report($sformatf("lane %0d not quiet during rst_n", lane));
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) begin
        control_errors++;
        report($sformatf("hreadyout is %b", hreadyout));
      end
      if ($isunknown(hresp)) begin
        control_errors++;
        report($sformatf("hresp is %b", hresp));
      end
      if ($isunknown(hrdata)) begin
        data_errors++;
        report($sformatf("hrdata is %h", hrdata));
      end
      if (fabric_in_reset && (hreadyout !== 1'b0 || hresp !== 1'b0 || hrdata !== '0)) begin
        reset_value_errors++;
        report("AHB side not quiet during hresetn");
      end
    end
  end

  // AHB-Lite single transfers
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    int wait_cycles;
    @(posedge hclk);
    #INPUT_DELAY;
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      @(posedge hclk);
    end
    #INPUT_DELAY;
    hsel = 1'b0;
    htrans = 2'd0;
    hwdata = write ? data : 32'd0;
    data_phase = 1'b1;
    wait_cycles = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      if ($isunknown(hreadyout) || wait_cycles++ > AHB_TIMEOUT) begin
        conclude($sformatf("access to %h hangs, hreadyout %b", address, hreadyout));
      end
      @(posedge hclk);
    end
    read_data = hrdata;
    response = hresp;
    #INPUT_DELAY;
    data_phase = 1'b0;
    hwdata = 32'd0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic response;
    ahb_access(1'b1, address, data, read_data, response);
    if (response !== 1'b0) begin
      report($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    logic response;
    ahb_access(1'b0, address, 32'd0, read_data, response);
    if (response !== 1'b0 || (read_data & mask) !== (expected & mask)) begin
      report($sformatf("read of %h gave %h (response %b), expected %h", address, read_data, response, expected));
    end
  endtask

  function automatic logic [15:0] literal_price(input int bank, input int value);
    return 16'(10 + (value * 7 + bank * 3) % 23);
  endfunction

  // short stream for lane 0: blocks of several lengths, with legal candidates
  localparam int POSITIONS = 80;
  int block_lengths [4] = '{41, 6, 1, 32};
  logic [63:0] stream [POSITIONS];
  int stream_length = 0;
  int blocks = 0;
  int tokens = 0;
  int covered = 0;
  int token_errors = 0;
  bit after_core_reset = 1'b0;
  int late_tokens = 0;
  int words_taken = 0;
  int reset_words = 0;
  logic valid_at_reset = 1'b0;

  function automatic logic [63:0] candidate_word(input int position, input int remaining, input bit last);
    logic [63:0] word;
    word = '0;
    word[7:0] = 8'(position * 37 + 11);
    if (position % 5 == 2 && remaining >= 4) begin
      word[13:8] = 6'(remaining > 9 ? 9 : remaining);
      word[29:14] = 16'(position + 3);
    end
    if (position % 7 == 4 && remaining >= 5) begin
      word[35:30] = 6'(remaining > 30 ? 30 : remaining);
      word[51:36] = 16'(1000 + position);
    end
    word[52] = last;
    return word;
  endfunction

  initial begin
    int position;
    position = 0;
    foreach (block_lengths[block]) begin
      for (int index = 0; index < block_lengths[block]; index++) begin
        stream[position] = candidate_word(position, block_lengths[block] - index, index == block_lengths[block] - 1);
        position++;
      end
    end
    stream_length = position;
  end

  // tokens of lane 0 checked against the stream: coverage, literals, match offsets and block ends
  always @(posedge clk) begin
    if (after_core_reset && tok_valid[0] === 1'b1) begin
      late_tokens++;
      report($sformatf("token %h offered after rst_n alone", tok_data[0]));
    end
    if (!after_core_reset && tok_valid[0] === 1'b1 && tok_ready[0] === 1'b1) begin
      logic [31:0] token;
      logic [63:0] word;
      int length;
      token = tok_data[0];
      word = stream[covered];
      tokens++;
      if (token[31]) begin
        length = token[21:16];
        if (!((token[21:16] <= word[13:8] && token[15:0] == word[29:14])
              || (token[21:16] <= word[35:30] && token[15:0] == word[51:36])) || length < 4
            || token[29:22] != 0) begin
          token_errors++;
          report($sformatf("token %h at position %0d matches no candidate of word %h", token, covered, word));
        end
      end else begin
        length = 1;
        if (token[29:8] != 0 || token[7:0] != word[7:0]) begin
          token_errors++;
          report($sformatf("literal token %h at position %0d, byte %h", token, covered, word[7:0]));
        end
      end
      covered += length;
      if (covered > stream_length || token[30] != stream[covered - 1][52]) begin
        token_errors++;
        report($sformatf("token %h ends at position %0d, block end flag %b", token, covered,
                         stream[covered - 1][52]));
      end
      blocks += token[30];
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (tok_valid[lane] === 1'b1) begin
        token_errors++;
        report($sformatf("token on disabled lane %0d", lane));
      end
    end
  end

  initial begin
    int wait_cycles;

    // both resets from power-up, inputs idle, clocks running
    fork
      begin
        repeat (SYNC_EDGES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (SYNC_EDGES) @(posedge hclk);
        fabric_armed = 1'b1;
      end
    join
    repeat (RESET_CLK_CYCLES) @(posedge clk);

    // hresetn first, rst_n a few cycles later
    #INPUT_DELAY;
    hresetn = 1'b1;
    repeat (SYNC_EDGES) @(posedge hclk);
    fabric_in_reset = 1'b0;
    repeat (HRESET_RELEASE_GAP) @(posedge clk);
    #INPUT_DELAY;
    rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge clk);
    core_in_reset = 1'b0;

    // first accesses right after the resets
    read_register(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF);
    read_register(STATUS_ADDR, 32'h0000_000F, 32'h0000_0FFF);

    // both literal banks of lane 0, a swap after each, then a few length and bucket prices
    for (int bank = 1; bank >= 0; bank--) begin
      for (int half = 0; half < 128; half++) begin
        write_register(LITPRICE_ADDR + 16'(4 * half),
                       {literal_price(bank, 2 * half + 1), literal_price(bank, 2 * half)});
      end
      write_register(SWAP_ADDR, 32'h1);
      read_register(STATUS_ADDR, bank == 1 ? 32'h0000_001F : 32'h0000_000F, 32'h0000_0FFF);
    end
    for (int length = 4; length <= WINDOW; length++) begin
      write_register(LENPRICE_ADDR + 16'(4 * length), 32'(30 + 2 * length));
    end
    for (int bucket = 0; bucket < 16; bucket++) begin
      write_register(BKTPRICE_ADDR + 16'(4 * bucket), 32'(5 + bucket));
    end
    read_register(LENPRICE_ADDR + 16'(4 * WINDOW), 32'(30 + 2 * WINDOW), 32'hFFFF_FFFF);

    // a short piece of traffic on lane 0 with a stretch of backpressure
    write_register(CTRL_ADDR, 32'h1);
    fork
      feed(stream_length);
      begin
        repeat (60) @(posedge clk);
        #INPUT_DELAY;
        tok_ready[0] = 1'b0;
        repeat (25) @(posedge clk);
        #INPUT_DELAY;
        tok_ready[0] = 1'b1;
      end
      begin
        read_register(STATUS_ADDR, 32'h0000_000E, 32'h0000_000F);
      end
    join
    wait_cycles = 0;
    while (covered < stream_length && wait_cycles++ < TOKEN_TIMEOUT) begin
      @(posedge clk);
    end
    write_register(CTRL_ADDR, 32'h0);
    read_register(STATUS_ADDR, 32'h0000_000F, 32'h0000_0FFF);
    read_register(ERRORS_ADDR, 32'h0, 32'hFFFF_FFFF);

    // rst_n alone in traffic, with tok_ready low so that tokens and pushes are in flight
    write_register(CTRL_ADDR, 32'h1);
    #INPUT_DELAY;
    tok_ready[0] = 1'b0;
    fork
      feed(stream_length);
      begin
        repeat (RESET_AFTER_CYCLES) @(posedge clk);
        #INPUT_DELAY;
        valid_at_reset = tok_valid[0];
        rst_n = 1'b0;
        repeat (SYNC_EDGES) @(posedge clk);
        core_in_reset = 1'b1;
        after_core_reset = 1'b1;
      end
    join
    reset_words = words_taken;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #INPUT_DELAY;
    tok_ready[0] = 1'b1;
    rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge clk);
    core_in_reset = 1'b0;
    read_register(STATUS_ADDR, 32'h0000_000F, 32'h0000_0FFF);
    read_register(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF);
    repeat (3 * WINDOW + 32) @(posedge clk);

    conclude("");
  end

  // offer the stream on lane 0, one word a cycle, until it is taken or rst_n falls
  task automatic feed(input int words);
    int position;
    position = 0;
    @(posedge clk);
    #INPUT_DELAY;
    while (position < words && rst_n) begin
      cand_valid[0] = 1'b1;
      cand_data[0] = stream[position];
      @(posedge clk);
      if (cand_ready[0] === 1'b1) begin
        position++;
      end
      #INPUT_DELAY;
    end
    cand_valid[0] = 1'b0;
    cand_data[0] = '0;
    words_taken = position;
  endtask

  task automatic conclude(input string abort);
    $display("samples: clk %0d, hclk %0d", core_samples, fabric_samples);
    $display("unknown control outputs: %0d", control_errors);
    $display("unknown data outputs: %0d", data_errors);
    $display("outputs not quiet in reset: %0d", reset_value_errors);
    $display("tokens: %0d covering %0d of %0d positions in %0d of %0d blocks, %0d wrong", tokens, covered,
             stream_length, blocks, $size(block_lengths), token_errors);
    $display("rst_n alone after %0d words with tok0_valid %b, tokens offered after it: %0d", reset_words,
             valid_at_reset, late_tokens);
    if (abort != "") begin
      $display("RESET_CHECK FAIL: %s", abort);
    end else if (errors == 0 && covered == stream_length && blocks == $size(block_lengths)) begin
      $display("RESET_CHECK PASS");
    end else begin
      $display("RESET_CHECK FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
