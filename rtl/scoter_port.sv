// Scoter-RTR partition: input, request and output units of one port
module scoter_port
  import scoter_pkg::*;
(
  input  logic                                            rclk,
  input  logic                                            rrst_n,
  input  logic                                            reset_in,
  input  logic [2:0]                                      tile_x,
  input  logic [2:0]                                      tile_y,
  input  logic [NUM_VCS*4-1:0]                            cfg_weight,
  input  logic [2:0]                                      cfg_shift,

  input  logic [NUM_SUBCHANNELS-1:0]                      link_in_valid,
  input  logic [NUM_SUBCHANNELS*VC_BITS-1:0]              link_in_vc,
  input  logic [NUM_SUBCHANNELS-1:0]                      link_in_tail,
  input  logic [NUM_SUBCHANNELS*FLIT_BITS-1:0]            link_in_data,
  output logic [NUM_SUBCHANNELS-1:0]                      link_in_credit,
  output logic [NUM_SUBCHANNELS*VC_BITS-1:0]              link_in_credit_vc,

  output logic [NUM_SUBCHANNELS-1:0]                      link_out_valid,
  output logic [NUM_SUBCHANNELS*VC_BITS-1:0]              link_out_vc,
  output logic [NUM_SUBCHANNELS-1:0]                      link_out_tail,
  output logic [NUM_SUBCHANNELS*FLIT_BITS-1:0]            link_out_data,
  input  logic [NUM_SUBCHANNELS-1:0]                      link_out_credit,
  input  logic [NUM_SUBCHANNELS*VC_BITS-1:0]              link_out_credit_vc,

  output logic [NUM_VCS*COUNT_BITS-1:0]                   req_count,
  output logic [NUM_VCS-1:0]                              req_tail,
  output logic [NUM_VCS*ROUTE_BITS-1:0]                   req_route,
  output logic [NUM_VCS*KEY_BITS-1:0]                     req_key,
  output logic [NUM_VCS*COUNT_BITS-1:0]                   req_next_count,
  output logic [NUM_VCS-1:0]                              req_next_tail,
  output logic [NUM_VCS*ROUTE_BITS-1:0]                   req_next_route,
  output logic [NUM_VCS*GRANT_BITS-1:0]                   win_add,
  input  logic [NUM_VCS*GRANT_BITS-1:0]                   grant_count,

  output logic [NUM_SUBCHANNELS-1:0]                      lane_valid,
  output logic [NUM_SUBCHANNELS*VC_BITS-1:0]              lane_vc,
  output logic [NUM_SUBCHANNELS-1:0]                      lane_tail,
  output logic [NUM_SUBCHANNELS*FLIT_BITS-1:0]            lane_data,

  input  logic [XBAR_INPUTS-NUM_SUBCHANNELS-1:0]          xbar_valid,
  input  logic [(XBAR_INPUTS-NUM_SUBCHANNELS)*VC_BITS-1:0] xbar_vc,
  input  logic [XBAR_INPUTS-NUM_SUBCHANNELS-1:0]          xbar_tail,
  input  logic [(XBAR_INPUTS-NUM_SUBCHANNELS)*FLIT_BITS-1:0] xbar_data,
  input  logic [NUM_SUBCHANNELS*LANE_SELECT_BITS-1:0]     xbar_select,
  input  logic [NUM_SUBCHANNELS-1:0]                      xbar_select_valid,

  output logic [NUM_VCS*GRANT_BITS-1:0]                   credit_return,
  output logic [2:0]                                      rx_flits,
  output logic [2:0]                                      tx_flits,

  input  logic                                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                            test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0]                     scan_out
);

  // partition reset
  logic reset;

  always_ff @(posedge rclk) begin
    reset <= reset_in;
  end

  // Weights and smoothing shift are registered at the edge, because they
  // come across the die from the AHB slave and feed the rank key's longest
  // path.
  logic [NUM_VCS*4-1:0] weight;
  logic [2:0] shift;

  always_ff @(posedge rclk) begin
    weight <= cfg_weight;
    shift <= cfg_shift;
  end

  // input unit
  logic [NUM_VCS-1:0][GRANT_BITS-1:0] grants;
  logic [NUM_VCS-1:0][2:0] window_add;
  logic [NUM_VCS-1:0][2:0] sent;
  logic [NUM_VCS-1:0][2:0] arrive_count;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0] arrive_tail;
  logic [NUM_VCS-1:0][5:0] scan_seq;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0] scan_tail;
  logic [NUM_VCS-1:0] head_dest_valid;
  logic [NUM_VCS-1:0][6:0] head_dest;
  logic [NUM_VCS-1:0][5:0] next_head_offset;
  logic [NUM_VCS-1:0] next_dest_valid;
  logic [NUM_VCS-1:0][6:0] next_dest;
  logic [NUM_VCS-1:0][5:0] after_head_offset;
  logic [NUM_VCS-1:0] after_dest_valid;
  logic [NUM_VCS-1:0][6:0] after_dest;
  logic [NUM_SUBCHANNELS-1:0] credit_valid;
  logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0] credit_vc;
  logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0] lanes_vc;
  logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0] lanes_data;

  assign grants = grant_count;

  scoter_input_unit u_input (
    .clk(rclk),
    .reset(reset),
    .scan_en(scan_en),
    .link_in_valid(link_in_valid),
    .link_in_vc(link_in_vc),
    .link_in_tail(link_in_tail),
    .link_in_data(link_in_data),
    .link_in_credit(credit_valid),
    .link_in_credit_vc(credit_vc),
    .grant_count(grants),
    .win_add(window_add),
    .sent(sent),
    .arrive_count(arrive_count),
    .arrive_tail(arrive_tail),
    .scan_seq(scan_seq),
    .scan_tail(scan_tail),
    .head_dest_valid(head_dest_valid),
    .head_dest(head_dest),
    .next_head_offset(next_head_offset),
    .next_dest_valid(next_dest_valid),
    .next_dest(next_dest),
    .after_head_offset(after_head_offset),
    .after_dest_valid(after_dest_valid),
    .after_dest(after_dest),
    .lane_valid(lane_valid),
    .lane_vc(lanes_vc),
    .lane_tail(lane_tail),
    .lane_data(lanes_data),
    .rx_flits(rx_flits)
  );

  assign win_add = window_add;
  assign lane_vc = lanes_vc;
  assign lane_data = lanes_data;

  // The raw reset clears the credits at once, ahead of the synchronized reset.
  assign link_in_credit = credit_valid & {NUM_SUBCHANNELS{rrst_n}};
  assign link_in_credit_vc = credit_vc;

  // request unit
  logic [NUM_VCS-1:0][COUNT_BITS-1:0] counts;
  logic [NUM_VCS-1:0][ROUTE_BITS-1:0] routes;
  logic [NUM_VCS-1:0][KEY_BITS-1:0] keys;
  logic [NUM_VCS-1:0][COUNT_BITS-1:0] next_counts;
  logic [NUM_VCS-1:0][ROUTE_BITS-1:0] next_routes;

  scoter_request_unit u_request (
    .clk(rclk),
    .reset(reset),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .cfg_weight(weight),
    .cfg_shift(shift),
    .grant_count(grants),
    .sent(sent),
    .arrive_count(arrive_count),
    .arrive_tail(arrive_tail),
    .scan_seq(scan_seq),
    .scan_tail(scan_tail),
    .head_dest_valid(head_dest_valid),
    .head_dest(head_dest),
    .next_head_offset(next_head_offset),
    .next_dest_valid(next_dest_valid),
    .next_dest(next_dest),
    .after_head_offset(after_head_offset),
    .after_dest_valid(after_dest_valid),
    .after_dest(after_dest),
    .req_count(counts),
    .req_tail(req_tail),
    .req_route(routes),
    .req_key(keys),
    .req_next_count(next_counts),
    .req_next_tail(req_next_tail),
    .req_next_route(next_routes)
  );

  assign req_count = counts;
  assign req_route = routes;
  assign req_key = keys;
  assign req_next_count = next_counts;
  assign req_next_route = next_routes;

  // output unit
  logic [NUM_SUBCHANNELS-1:0] out_valid;
  logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0] out_vc;
  logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0] out_data;
  logic [NUM_VCS-1:0][2:0] returned;

  scoter_output_unit u_output (
    .clk(rclk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_vc(lanes_vc),
    .lane_tail(lane_tail),
    .lane_data(lanes_data),
    .xbar_valid(xbar_valid),
    .xbar_vc(xbar_vc),
    .xbar_tail(xbar_tail),
    .xbar_data(xbar_data),
    .xbar_select(xbar_select),
    .xbar_select_valid(xbar_select_valid),
    .out_valid(out_valid),
    .out_vc(out_vc),
    .out_tail(link_out_tail),
    .out_data(out_data),
    .link_out_credit(link_out_credit),
    .link_out_credit_vc(link_out_credit_vc),
    .credit_return(returned),
    .tx_flits(tx_flits)
  );

  assign link_out_valid = out_valid & {NUM_SUBCHANNELS{rrst_n}};
  assign link_out_vc = out_vc;
  assign link_out_data = out_data;
  assign credit_return = returned;

  // Scan chains are stitched after synthesis; until then the outputs read 0.
  assign scan_out = '0;

endmodule
