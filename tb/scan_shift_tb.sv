module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_PATTERN = 8192;
  localparam int PATTERN_MARGIN = 64;
  localparam realtime PERIOD = 10.0;
  localparam realtime HCLK_OFFSET = 2.5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = 8'bx;
  wire [7:0] scan_out;

  wire cand_ready [4];
  wire tok_valid [4];
  wire [31:0] tok_data [4];
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  lzp_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cand0_valid(1'b0),
    .cand0_data(64'd0),
    .cand0_ready(cand_ready[0]),
    .cand1_valid(1'b0),
    .cand1_data(64'd0),
    .cand1_ready(cand_ready[1]),
    .cand2_valid(1'b0),
    .cand2_data(64'd0),
    .cand2_ready(cand_ready[2]),
    .cand3_valid(1'b0),
    .cand3_data(64'd0),
    .cand3_ready(cand_ready[3]),
    .tok0_valid(tok_valid[0]),
    .tok0_data(tok_data[0]),
    .tok0_ready(1'b0),
    .tok1_valid(tok_valid[1]),
    .tok1_data(tok_data[1]),
    .tok1_ready(1'b0),
    .tok2_valid(tok_valid[2]),
    .tok2_data(tok_data[2]),
    .tok2_ready(1'b0),
    .tok3_valid(tok_valid[3]),
    .tok3_data(tok_data[3]),
    .tok3_ready(1'b0),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  int on_hclk [CHAINS];
  int pattern_length;
  int seed;
  int front_check;
  logic pattern [CHAINS][MAX_PATTERN];
  int checked [CHAINS];
  int errors [CHAINS];
  int front_errors [CHAINS];
  bit done [2];
  string clock_name [2] = '{"clk", "hclk"};

  // chain settings from the tracer
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int chain_parity;
      int chain_hclk;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), chain_length)
          || !$value$plusargs($sformatf("scan_parity%0d=%%d", chain), chain_parity)
          || !$value$plusargs($sformatf("scan_hclk%0d=%%d", chain), chain_hclk)) begin
        $display("SCAN_SHIFT FAIL: settings of chain %0d missing", chain);
        $finish;
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      on_hclk[chain] = chain_hclk;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      errors[chain] = 0;
      front_errors[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("front_check=%d", front_check)) begin
      front_check = 0;
    end
    pattern_length = longest + PATTERN_MARGIN;
    if (pattern_length > MAX_PATTERN) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops exceed the bench's pattern store", longest);
      $finish;
    end
    $display("pattern %0d bits", pattern_length);

    // xorshift pattern, one stream for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'(seed) * 32'h9E37_79B9 + 32'(chain + 1) * 32'h85EB_CA6B;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[16];
      end
    end
  end

  initial begin
    #1;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(1 + HCLK_OFFSET);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // one shift process for each clock: check scan_out and drive scan_in while the clock is low
  for (genvar domain = 0; domain < 2; domain++) begin : shift
    initial begin
      int cycles;
      int expected;
      logic observed;
      #2;
      cycles = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_hclk[chain] == domain && length[chain] + pattern_length > cycles) begin
          cycles = length[chain] + pattern_length;
        end
      end
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        if (domain == 1) begin
          @(negedge hclk);
        end else begin
          @(negedge clk);
        end
        if (cycle % 500 == 0) begin
          $display("shift %s cycle %0d of %0d", clock_name[domain], cycle, cycles);
          $fflush();
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (on_hclk[chain] != domain) begin
            continue;
          end
          observed = scan_out[chain];

          // in four-state simulation every flop starts unknown, so scan_out stays X until the
          // first pattern bit arrives
          if (cycle < length[chain]) begin
            if (front_check != 0 && observed !== 1'bx) begin
              front_errors[chain]++;
              if (front_errors[chain] <= 3) begin
                $display("chain %0d cycle %0d: scan_out %b before the pattern front, expected x", chain, cycle,
                         observed);
              end
            end
          end else if (cycle - length[chain] < pattern_length) begin
            expected = pattern[chain][cycle - length[chain]] ^ parity[chain];
            checked[chain]++;
            if (observed !== expected[0]) begin
              errors[chain]++;
              if (errors[chain] <= 5) begin
                $display("chain %0d cycle %0d: scan_out %b, expected %b (pattern bit %0d)", chain, cycle, observed,
                         expected[0], cycle - length[chain]);
              end
            end
          end
          scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
        end
      end
      done[domain] = 1'b1;
    end
  end

  initial begin
    int failed;
    wait (done[0] && done[1]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d clock %s length %0d bits %0d errors %0d front %0d", chain, clock_name[on_hclk[chain]],
               length[chain], checked[chain], errors[chain], front_errors[chain]);
      if (errors[chain] != 0 || front_errors[chain] != 0 || checked[chain] != pattern_length) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN_SHIFT FAIL: %0d chains", failed);
    end else begin
      $display("SCAN_SHIFT PASS: %0d bits a chain", pattern_length);
    end
    $finish;
  end

endmodule
