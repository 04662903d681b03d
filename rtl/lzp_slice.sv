module lzp_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        cand0_valid,
  input  logic [63:0] cand0_data,
  output logic        cand0_ready,
  output logic        tok0_valid,
  output logic [31:0] tok0_data,
  input  logic        tok0_ready,

  input  logic        cand1_valid,
  input  logic [63:0] cand1_data,
  output logic        cand1_ready,
  output logic        tok1_valid,
  output logic [31:0] tok1_data,
  input  logic        tok1_ready,

  input  logic        cand2_valid,
  input  logic [63:0] cand2_data,
  output logic        cand2_ready,
  output logic        tok2_valid,
  output logic [31:0] tok2_data,
  input  logic        tok2_ready,

  input  logic        cand3_valid,
  input  logic [63:0] cand3_data,
  output logic        cand3_ready,
  output logic        tok3_valid,
  output logic [31:0] tok3_data,
  input  logic        tok3_ready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = lzp_pkg::LANES;

  logic core_reset;
  logic fabric_reset;
  logic crossing_reset;
  logic crossing_reset_request;

  logic [LANES-1:0]       enable;
  logic [LANES-1:0]       swap_arm;
  logic [LANES-1:0]       lit_write;
  logic [5:0]             lit_word;
  logic [63:0]            lit_data;
  logic [LANES-1:0]       len_write;
  logic [5:0]             len_index;
  logic [LANES-1:0]       bkt_write;
  logic [3:0]             bkt_index;
  logic [15:0]            price_data;
  logic [5:0]             len_read_index;
  logic [LANES-1:0][15:0] len_read_data;
  logic [3:0]             bkt_read_index;
  logic [LANES-1:0][15:0] bkt_read_data;
  logic [LANES-1:0]       idle;
  logic [LANES-1:0]       bank;
  logic [LANES-1:0]       armed;
  logic [LANES-1:0]       input_error;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // reset synchronizers
  lzp_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  lzp_reset_sync u_fabric_reset_sync (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .reset_out  (fabric_reset)
  );

  // the core half of the crossing is reset from the fabric side, which
  // holds the request until it sees the reset back on hclk
  lzp_reset_sync u_crossing_reset_sync (
    .clk        (clk),
    .reset_n_in (~crossing_reset_request),
    .reset_out  (crossing_reset)
  );

  // register block
  lzp_regs u_regs (
    .hclk                   (hclk),
    .fabric_reset           (fabric_reset),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hreadyout              (hreadyout),
    .hrdata                 (hrdata),
    .hresp                  (hresp),
    .clk                    (clk),
    .core_reset             (core_reset),
    .crossing_reset         (crossing_reset),
    .crossing_reset_request (crossing_reset_request),
    .test_mode              (test_mode),
    .enable                 (enable),
    .swap_arm               (swap_arm),
    .lit_write              (lit_write),
    .lit_word               (lit_word),
    .lit_data               (lit_data),
    .len_write              (len_write),
    .len_index              (len_index),
    .bkt_write              (bkt_write),
    .bkt_index              (bkt_index),
    .price_data             (price_data),
    .len_read_index         (len_read_index),
    .len_read_data          (len_read_data),
    .bkt_read_index         (bkt_read_index),
    .bkt_read_data          (bkt_read_data),
    .idle                   (idle),
    .bank                   (bank),
    .armed                  (armed),
    .input_error            (input_error)
  );

  // lane 0
  lzp_lane u_lane0 (
    .clk            (clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .cand_valid     (cand0_valid),
    .cand_data      (cand0_data),
    .cand_ready     (cand0_ready),
    .tok_valid      (tok0_valid),
    .tok_data       (tok0_data),
    .tok_ready      (tok0_ready),
    .enable         (enable[0]),
    .swap_arm       (swap_arm[0]),
    .lit_write      (lit_write[0]),
    .lit_word       (lit_word),
    .lit_data       (lit_data),
    .len_write      (len_write[0]),
    .len_index      (len_index),
    .bkt_write      (bkt_write[0]),
    .bkt_index      (bkt_index),
    .price_data     (price_data),
    .len_read_index (len_read_index),
    .len_read_data  (len_read_data[0]),
    .bkt_read_index (bkt_read_index),
    .bkt_read_data  (bkt_read_data[0]),
    .idle           (idle[0]),
    .bank           (bank[0]),
    .armed          (armed[0]),
    .input_error    (input_error[0])
  );

  // lane 1
  lzp_lane u_lane1 (
    .clk            (clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .cand_valid     (cand1_valid),
    .cand_data      (cand1_data),
    .cand_ready     (cand1_ready),
    .tok_valid      (tok1_valid),
    .tok_data       (tok1_data),
    .tok_ready      (tok1_ready),
    .enable         (enable[1]),
    .swap_arm       (swap_arm[1]),
    .lit_write      (lit_write[1]),
    .lit_word       (lit_word),
    .lit_data       (lit_data),
    .len_write      (len_write[1]),
    .len_index      (len_index),
    .bkt_write      (bkt_write[1]),
    .bkt_index      (bkt_index),
    .price_data     (price_data),
    .len_read_index (len_read_index),
    .len_read_data  (len_read_data[1]),
    .bkt_read_index (bkt_read_index),
    .bkt_read_data  (bkt_read_data[1]),
    .idle           (idle[1]),
    .bank           (bank[1]),
    .armed          (armed[1]),
    .input_error    (input_error[1])
  );

  // lane 2
  lzp_lane u_lane2 (
    .clk            (clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .cand_valid     (cand2_valid),
    .cand_data      (cand2_data),
    .cand_ready     (cand2_ready),
    .tok_valid      (tok2_valid),
    .tok_data       (tok2_data),
    .tok_ready      (tok2_ready),
    .enable         (enable[2]),
    .swap_arm       (swap_arm[2]),
    .lit_write      (lit_write[2]),
    .lit_word       (lit_word),
    .lit_data       (lit_data),
    .len_write      (len_write[2]),
    .len_index      (len_index),
    .bkt_write      (bkt_write[2]),
    .bkt_index      (bkt_index),
    .price_data     (price_data),
    .len_read_index (len_read_index),
    .len_read_data  (len_read_data[2]),
    .bkt_read_index (bkt_read_index),
    .bkt_read_data  (bkt_read_data[2]),
    .idle           (idle[2]),
    .bank           (bank[2]),
    .armed          (armed[2]),
    .input_error    (input_error[2])
  );

  // lane 3
  lzp_lane u_lane3 (
    .clk            (clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .cand_valid     (cand3_valid),
    .cand_data      (cand3_data),
    .cand_ready     (cand3_ready),
    .tok_valid      (tok3_valid),
    .tok_data       (tok3_data),
    .tok_ready      (tok3_ready),
    .enable         (enable[3]),
    .swap_arm       (swap_arm[3]),
    .lit_write      (lit_write[3]),
    .lit_word       (lit_word),
    .lit_data       (lit_data),
    .len_write      (len_write[3]),
    .len_index      (len_index),
    .bkt_write      (bkt_write[3]),
    .bkt_index      (bkt_index),
    .price_data     (price_data),
    .len_read_index (len_read_index),
    .len_read_data  (len_read_data[3]),
    .bkt_read_index (bkt_read_index),
    .bkt_read_data  (bkt_read_data[3]),
    .idle           (idle[3]),
    .bank           (bank[3]),
    .armed          (armed[3]),
    .input_error    (input_error[3])
  );

endmodule
