package lzp_pkg;

  localparam int WINDOW = 28;

  localparam int SLOTS = WINDOW + 1;

  localparam logic [15:0] COST_EMPTY = 16'hFFFF;

  localparam logic [15:0] LIT_BOUND = 16'(16'hFFFE / WINDOW);

  localparam int MIN_MATCH_LENGTH = 4;

  localparam int END_QUEUE_DEPTH = (WINDOW + 1) / 2 + 1;

  localparam int LANES = 4;

  localparam int SCAN_CHAINS = 8;

endpackage
