// Crossbar selects of one output port
//
// Output VC v holds sub-channels start .. start + take - 1 from the grant of
// the cycle before, and sub-channel s takes lane base + (s - start) of the
// granted input, numbered as that input numbers its lanes. The lane is then
// mapped to its place among this output's crossbar inputs.
module scoter_alloc_xbar
  import scoter_pkg::*;
#(
  parameter int OUTPUT_INDEX = 0,
  parameter int PORT_BITS = $clog2(NUM_PORTS)
) (
  input  logic                                               rclk,
  input  logic                                               reset,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][GRANT_BITS-1:0]  grant_count,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][1:0]             lane_base,
  input  logic [NUM_VCS-1:0][PORT_BITS-1:0]                  source,
  input  logic [NUM_VCS-1:0][1:0]                            start,
  output logic [NUM_SUBCHANNELS-1:0][LANE_SELECT_BITS-1:0]   xbar_select,
  output logic [NUM_SUBCHANNELS-1:0]                         xbar_select_valid
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [NUM_VCS-1:0][GRANT_BITS-1:0]                  take;
  logic [NUM_VCS-1:0][1:0]                             base;
  logic [NUM_VCS-1:0][PORT_BITS-1:0]                   slot;
  logic [NUM_SUBCHANNELS-1:0][NUM_VCS-1:0]             hit;
  logic [NUM_SUBCHANNELS-1:0][LANE_SELECT_BITS-1:0]    select_next;

  // Own lanes are crossbar inputs 0 to 3, and the other inputs follow in
  // port order, four lanes each, so slot 1 + j holds external lanes 4j to 4j + 3.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      take[v] = '0;
      base[v] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (source[v] == PORT_BITS'(p)) begin
          take[v] = grant_count[p][v];
          base[v] = lane_base[p][v];
        end
      end
      if (source[v] == PORT_BITS'(OUTPUT_INDEX)) begin
        slot[v] = '0;
      end else if (source[v] > PORT_BITS'(OUTPUT_INDEX)) begin
        slot[v] = source[v];
      end else begin
        slot[v] = source[v] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SUBCHANNELS; s++) begin
      select_next[s] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        hit[s][v] = take[v] != '0 && GRANT_BITS'(s) >= GRANT_BITS'(start[v]) && GRANT_BITS'(s) < GRANT_BITS'(start[v]) + take[v];
        if (hit[s][v]) begin
          select_next[s] = {slot[v], base[v] + 2'(s) - start[v]};
        end
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (reset) begin
      xbar_select_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SUBCHANNELS; s++) begin
        xbar_select_valid[s] <= hit[s] != '0;
      end
    end
  end

  always_ff @(posedge rclk) begin
    xbar_select <= select_next;
  end

  for (genvar s = 0; s < NUM_SUBCHANNELS; s++) begin : g_check
    one_lane_per_sub_channel: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      (hit[s] & (hit[s] - 1'b1)) == '0)
      else $error("sub-channel %0d of output %0d selected twice", s, OUTPUT_INDEX);
  end

endmodule
