// Lane registers, read from the head windows by the grant
//
// The VCs take the four lanes in increasing VC order, so lane base_v + i
// carries the i-th granted flit of VC v, where base_v is the sum of the grants
// of the VCs below v. That flit sits i slots behind the head of the VC's
// window. Lane data is loaded only when the lane is valid.
module scoter_lane_select
  import scoter_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 scan_en,

  input  logic [NUM_VCS-1:0][GRANT_BITS-1:0]                   grant_count,
  input  logic [NUM_VCS-1:0][2:0]                              head_slot,
  input  logic [NUM_VCS-1:0][WINDOW_DEPTH-1:0][FLIT_BITS-1:0]  slot_data,
  input  logic [NUM_VCS-1:0][WINDOW_DEPTH-1:0]                 slot_tail,

  output logic [NUM_SUBCHANNELS-1:0]                           lane_valid,
  output logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0]              lane_vc,
  output logic [NUM_SUBCHANNELS-1:0]                           lane_tail,
  output logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0]            lane_data
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // first lane of each VC, as a saturating count in thermometer code
  // (bit j: count > j), so that the sums over the VCs stay shallow
  function automatic logic [NUM_SUBCHANNELS-1:0] thermometer_add(input logic [NUM_SUBCHANNELS-1:0] a, input logic [NUM_SUBCHANNELS-1:0] b);
    logic [NUM_SUBCHANNELS-1:0] sum;
    for (int j = 0; j < NUM_SUBCHANNELS; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j-1-i]);
      end
    end
    return sum;
  endfunction

  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0] grant_level;
  logic [NUM_SUBCHANNELS-1:0] base_level [NUM_VCS+1];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int j = 0; j < NUM_SUBCHANNELS; j++) begin
        grant_level[v][j] = (grant_count[v] > GRANT_BITS'(j));
      end
    end
  end

  // sum of the first VCs, two at a time
  function automatic logic [NUM_SUBCHANNELS-1:0] prefix_level(input logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0] level, input int count);
    logic [NUM_SUBCHANNELS-1:0] sum;
    sum = '0;
    for (int u = 0; u < NUM_VCS; u += 2) begin
      if (u + 1 < count) begin
        sum = thermometer_add(sum, thermometer_add(level[u], level[u+1]));
      end else if (u < count) begin
        sum = thermometer_add(sum, level[u]);
      end
    end
    return sum;
  endfunction

  for (genvar v = 0; v <= NUM_VCS; v++) begin : g_base
    assign base_level[v] = prefix_level(grant_level, v);
  end

  function automatic logic at_lane(input logic [NUM_SUBCHANNELS-1:0] level, input int lane);
    if (lane == 0) begin
      return !level[0];
    end
    return level[lane-1] && !level[lane];
  endfunction

  // Slot OFFSET places behind HEAD. The sum stays under twice the window
  // depth, so one subtraction wraps it.
  function automatic logic [2:0] slot_at(logic [2:0] head, int offset);
    logic [3:0] slot;
    slot = 4'(head) + 4'(offset);
    if (slot >= 4'(WINDOW_DEPTH)) begin
      slot = slot - 4'(WINDOW_DEPTH);
    end
    return slot[2:0];
  endfunction

  // slot select of each lane
  logic [NUM_SUBCHANNELS-1:0][NUM_VCS-1:0][WINDOW_DEPTH-1:0] select;
  logic [NUM_SUBCHANNELS-1:0][NUM_VCS-1:0] owner;

  always_comb begin
    for (int l = 0; l < NUM_SUBCHANNELS; l++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        owner[l][v] = 1'b0;
        select[l][v] = '0;
        for (int i = 0; i <= l; i++) begin
          if (at_lane(base_level[v], l - i) && grant_level[v][i]) begin
            owner[l][v] = 1'b1;
            select[l][v][slot_at(head_slot[v], i)] = 1'b1;
          end
        end
      end
    end
  end

  // lane registers
  for (genvar l = 0; l < NUM_SUBCHANNELS; l++) begin : g_lane
    logic load;
    logic lane_clk;
    logic [VC_BITS-1:0] next_vc;
    logic next_tail;
    logic [FLIT_BITS-1:0] next_data;

    assign load = base_level[NUM_VCS][l];

    always_comb begin
      next_vc = '0;
      next_tail = 1'b0;
      next_data = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        next_vc = next_vc | ({VC_BITS{owner[l][v]}} & VC_BITS'(v));
        for (int j = 0; j < WINDOW_DEPTH; j++) begin
          next_tail = next_tail | (select[l][v][j] & slot_tail[v][j]);
          next_data = next_data | ({FLIT_BITS{select[l][v][j]}} & slot_data[v][j]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[l] <= 1'b0;
      end else begin
        lane_valid[l] <= load;
      end
    end

    scoter_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    logic [VC_BITS-1:0] vc;
    logic tail;
    logic [FLIT_BITS-1:0] data;

    always_ff @(posedge lane_clk) begin
      vc <= next_vc;
      tail <= next_tail;
      data <= next_data;
    end

    assign lane_vc[l] = vc;
    assign lane_tail[l] = tail;
    assign lane_data[l] = data;
  end

  logic [5:0] grant_total;

  always_comb begin
    grant_total = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      grant_total = grant_total + 6'(grant_count[v]);
    end
  end

  grants_fit_lanes: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) grant_total <= 6'(NUM_SUBCHANNELS));

endmodule
