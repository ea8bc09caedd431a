// Scoter-RTR sizes and encodings
package scoter_pkg;

  localparam int NUM_PORTS = 6;
  localparam int NUM_VCS = 6;
  localparam int NUM_SUBCHANNELS = 4;
  localparam int FLIT_BITS = 64;
  localparam int VC_BITS = 3;

  // buffer
  localparam int NUM_BANKS = 4;
  localparam int BANK_ROWS = 64;
  localparam int ROWS_PER_VC = BANK_ROWS / NUM_VCS;
  localparam int CREDITS_PER_VC = NUM_BANKS * ROWS_PER_VC;
  localparam int WINDOW_DEPTH = 6;
  localparam int WRITE_QUEUE_DEPTH = (3 * NUM_VCS) / 4;
  localparam int CREDIT_START_DELAY = 16;

  // request and grant fields
  localparam int COUNT_BITS = 5;
  localparam int ROUTE_BITS = 3;
  localparam int KEY_BITS = 8;
  localparam int GRANT_BITS = 3;
  localparam int LANE_SELECT_BITS = 5;
  localparam int XBAR_INPUTS = NUM_PORTS * NUM_SUBCHANNELS;

  // scan
  localparam int PORT_SCAN_CHAINS = 8;
  localparam int TOP_RCLK_SCAN_CHAINS = 4;
  localparam int TOP_HCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_PORTS * PORT_SCAN_CHAINS + TOP_RCLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;

  // outputs, in port index order
  localparam logic [ROUTE_BITS-1:0] ROUTE_NORTH = 3'd0;
  localparam logic [ROUTE_BITS-1:0] ROUTE_EAST = 3'd1;
  localparam logic [ROUTE_BITS-1:0] ROUTE_SOUTH = 3'd2;
  localparam logic [ROUTE_BITS-1:0] ROUTE_WEST = 3'd3;
  localparam logic [ROUTE_BITS-1:0] ROUTE_CORE = 3'd4;
  localparam logic [ROUTE_BITS-1:0] ROUTE_LLC = 3'd5;

endpackage
