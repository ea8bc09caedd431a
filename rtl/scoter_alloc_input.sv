// Allocator state and lane split of one input port
//
// At KC every VC that is the candidate of its output VC, and whose output VC
// has credits, is offered the flits it could take at SA, and the input's four
// lanes are shared among these offers in rotating order. At SA the offer is
// limited again by the exact window count and remaining flits, and the
// granted flits are taken off the window count. The request lags three grants
// behind: the KC remainder takes off two of them and SA the one just made.
// Once those two cover the counted tail, KC serves the next packet instead.
module scoter_alloc_input
  import scoter_pkg::*;
(
  input  logic                                      rclk,
  input  logic                                      reset,
  input  logic [NUM_VCS-1:0][COUNT_BITS-1:0]        count,
  input  logic [NUM_VCS-1:0][ROUTE_BITS-1:0]        route,
  input  logic [NUM_VCS-1:0]                        tail,
  input  logic [NUM_VCS-1:0][COUNT_BITS-1:0]        next_count,
  input  logic [NUM_VCS-1:0][ROUTE_BITS-1:0]        next_route,
  input  logic [NUM_VCS-1:0]                        next_tail,
  input  logic [NUM_VCS-1:0][GRANT_BITS-1:0]        win_add,
  input  logic [NUM_VCS-1:0]                        candidate,
  input  logic [NUM_VCS-1:0]                        route_credit,
  input  logic [NUM_VCS-1:0][NUM_VCS-1:0]           rotation_ahead,
  input  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]   grant,
  output logic [NUM_VCS-1:0]                        waiting,
  output logic [NUM_VCS-1:0][ROUTE_BITS-1:0]        served_route,
  output logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]   offer,
  output logic [NUM_VCS-1:0][NUM_SUBCHANNELS:1]     finish,
  output logic [NUM_VCS-1:0][GRANT_BITS-1:0]        grant_count,
  output logic [NUM_VCS-1:0][1:0]                   lane_base
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int LEFT_BITS = 4;
  localparam int LEVEL_BITS = 2 * NUM_SUBCHANNELS;
  localparam int WINDOW_BITS = $clog2(WINDOW_DEPTH + 1);
  localparam int SUM_BITS = WINDOW_BITS + 1;
  localparam logic [NUM_SUBCHANNELS-1:0] CAP_SPREAD = NUM_SUBCHANNELS'(2'b11);
  localparam logic [NUM_SUBCHANNELS-1:0] CAP_ALONE = '1;

  logic [NUM_VCS-1:0][GRANT_BITS-1:0]           inflight;
  logic [NUM_VCS-1:0][WINDOW_BITS-1:0]          window;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]      lanes;
  logic [NUM_VCS-1:0][LEFT_BITS-1:0]            left_count;
  logic [NUM_VCS-1:0]                           tail_held;

  logic [NUM_VCS-1:0][GRANT_BITS:0]             unseen;
  logic [NUM_VCS-1:0][COUNT_BITS+1:0]           current_left;
  logic [NUM_VCS-1:0][COUNT_BITS+1:0]           next_left;
  logic [NUM_VCS-1:0][COUNT_BITS+1:0]           served_left;
  logic [NUM_VCS-1:0]                           serve_next;
  logic [NUM_VCS-1:0]                           served_tail;
  logic [NUM_VCS-1:0][COUNT_BITS:0]             remaining;
  logic [NUM_PORTS-1:0]                         busy;
  logic [NUM_SUBCHANNELS-1:0]                   cap;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:0]        lanes_held;
  logic [NUM_VCS-1:0][SUM_BITS-1:0]             window_sum;
  logic [NUM_VCS-1:0][LEVEL_BITS-1:0]           level;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]      estimate;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]      lane_offer;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]      lanes_next;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]      unused_lanes_ahead;

  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:0]        last_grant;
  logic [NUM_VCS-1:0][2*NUM_SUBCHANNELS:0]      left_level;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:0]        left;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]      window_now;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:0]        grant_value;
  logic [NUM_VCS-1:0][GRANT_BITS-1:0]           grant_next;
  logic [NUM_VCS-1:0][WINDOW_BITS-1:0]          window_next;
  logic [1:0]                                   lanes_below;

  // KC: served packet, after the two grants the request has not seen
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      unseen[v] = (GRANT_BITS + 1)'(grant_count[v]) + (GRANT_BITS + 1)'(inflight[v]);
      current_left[v] = (COUNT_BITS + 2)'(count[v]) - (COUNT_BITS + 2)'(unseen[v]);
      next_left[v] = (COUNT_BITS + 2)'(count[v]) + (COUNT_BITS + 2)'(next_count[v]) - (COUNT_BITS + 2)'(unseen[v]);
      serve_next[v] = tail[v] && next_count[v] != '0 && (current_left[v][COUNT_BITS+1] || current_left[v] == '0);
      if (serve_next[v]) begin
        served_left[v] = next_left[v];
        served_route[v] = next_route[v];
        served_tail[v] = next_tail[v];
      end else begin
        served_left[v] = current_left[v];
        served_route[v] = route[v];
        served_tail[v] = tail[v];
      end
      remaining[v] = served_left[v][COUNT_BITS+1] ? '0 : served_left[v][COUNT_BITS:0];
      waiting[v] = remaining[v] != '0;
    end
  end

  // offer cap
  always_comb begin
    busy = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (waiting[v] && served_route[v] == ROUTE_BITS'(o)) begin
          busy[o] = 1'b1;
        end
      end
    end
  end

  assign cap = (busy & (busy - 1'b1)) != '0 ? CAP_SPREAD : CAP_ALONE;

  // The KC offer assumes that the VC is granted the lanes it holds now,
  // because that grant is being made in this same cycle. Levels are
  // thermometer codes, so the lanes held shift them down.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      lanes_held[v] = {1'b0, lanes[v]} ^ {lanes[v], 1'b1};
      window_sum[v] = SUM_BITS'(window[v]) + SUM_BITS'(win_add[v]);
      for (int j = 0; j < LEVEL_BITS; j++) begin
        level[v][j] = remaining[v] > (COUNT_BITS + 1)'(j) && window_sum[v] > SUM_BITS'(j);
      end
      for (int i = 0; i < NUM_SUBCHANNELS; i++) begin
        estimate[v][i] = 1'b0;
        for (int k = 0; k <= NUM_SUBCHANNELS; k++) begin
          estimate[v][i] = estimate[v][i] | (lanes_held[v][k] & level[v][k+i]);
        end
      end
      lane_offer[v] = {NUM_SUBCHANNELS{candidate[v] & route_credit[v]}} & cap & estimate[v];
    end
  end

  // lane split
  scoter_alloc_share #(
    .NUM_REQUESTS(NUM_VCS)
  ) u_lane_split (
    .request(lane_offer),
    .ahead(rotation_ahead),
    .share(lanes_next),
    .asked_ahead(unused_lanes_ahead)
  );

  always_ff @(posedge rclk) begin
    if (reset) begin
      lanes <= '0;
      left_count <= '0;
      tail_held <= '0;
    end else begin
      lanes <= lanes_next;
      for (int v = 0; v < NUM_VCS; v++) begin
        left_count[v] <= remaining[v] > (COUNT_BITS + 1)'(2**LEFT_BITS - 1) ? '1 : LEFT_BITS'(remaining[v]);
      end
      tail_held <= served_tail;
    end
  end

  // SA: flits left after the grant just registered
  //
  // SA keeps the packet that KC chose and needs no choice of its own. A VC
  // whose grant in progress finishes its packet gets no lanes for the next SA,
  // because the estimate nets those lanes out, so the served packet could only
  // move on, or change its route, at SA for a VC that cannot be granted.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int s = 0; s <= NUM_SUBCHANNELS; s++) begin
        last_grant[v][s] = grant_count[v] == GRANT_BITS'(s);
      end
      for (int j = 0; j <= 2 * NUM_SUBCHANNELS; j++) begin
        left_level[v][j] = left_count[v] > LEFT_BITS'(j);
      end
      for (int i = 0; i <= NUM_SUBCHANNELS; i++) begin
        left[v][i] = 1'b0;
        for (int s = 0; s <= NUM_SUBCHANNELS; s++) begin
          left[v][i] = left[v][i] | (last_grant[v][s] & left_level[v][s+i]);
        end
      end
      for (int i = 0; i < NUM_SUBCHANNELS; i++) begin
        window_now[v][i] = window[v] > WINDOW_BITS'(i);
      end
      offer[v] = lanes[v] & window_now[v] & left[v][NUM_SUBCHANNELS-1:0];
    end
  end

  // grants of k flits that would reach the tail
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int k = 1; k <= NUM_SUBCHANNELS; k++) begin
        finish[v][k] = tail_held[v] & left[v][k-1] & ~left[v][k];
      end
    end
  end

  // state update
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      grant_value[v] = {1'b0, grant[v]} ^ {grant[v], 1'b1};
      grant_next[v] = '0;
      window_next[v] = '0;
      for (int k = 0; k <= NUM_SUBCHANNELS; k++) begin
        grant_next[v] = grant_next[v] | ({GRANT_BITS{grant_value[v][k]}} & GRANT_BITS'(k));
        window_next[v] = window_next[v] | ({WINDOW_BITS{grant_value[v][k]}} & WINDOW_BITS'(window_sum[v] - SUM_BITS'(k)));
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (reset) begin
      grant_count <= '0;
      inflight <= '0;
      window <= '0;
    end else begin
      grant_count <= grant_next;
      inflight <= grant_count;
      window <= window_next;
    end
  end

  // XS: first lane of each VC
  always_comb begin
    lanes_below = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      lane_base[v] = lanes_below;
      lanes_below = lanes_below + 2'(grant_count[v]);
    end
  end

  // invariants
  //
  // The reset pipeline starts unknown in a four-state simulator, so the
  // checks are held off until reset is a known 0.
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check
    window_not_negative: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      window_sum[v] >= SUM_BITS'(grant_next[v]))
      else $error("window count of VC %0d below zero", v);

    window_within_depth: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      window[v] <= WINDOW_BITS'(WINDOW_DEPTH))
      else $error("window count of VC %0d above the window depth", v);

    request_covers_inflight: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      (COUNT_BITS + 2)'(count[v]) + (tail[v] ? (COUNT_BITS + 2)'(next_count[v]) : '0) >= (COUNT_BITS + 2)'(unseen[v]))
      else $error("request of VC %0d shows fewer flits than are in flight", v);

    lanes_within_served_packet: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      lanes[v] == '0 || left[v][0])
      else $error("VC %0d holds lanes after its served packet is granted", v);

    grant_within_lanes: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      (grant[v] & ~lanes[v]) == '0)
      else $error("VC %0d granted beyond its lanes", v);

    grant_within_remaining: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      (grant[v] & ~left[v][NUM_SUBCHANNELS-1:0]) == '0)
      else $error("VC %0d granted beyond its tail", v);
  end

  lanes_within_input: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
    $countones(grant) <= NUM_SUBCHANNELS)
    else $error("more than four flits granted at one input");

endmodule
