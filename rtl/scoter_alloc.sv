// Switch allocator
//
// AI registers the requests of all input VCs. KC picks one candidate per
// output VC, ranks the candidates of each output and splits each input's four
// lanes among its candidates, none of which depends on this cycle's grants.
// A VC whose in-flight grants cover its counted tail is served from its next
// packet, with that packet's route. SA then makes the pick and updates
// credits, window counts, in-flight grants and locks in one cycle, and XS
// turns the grants into crossbar selects.
module scoter_alloc
  import scoter_pkg::*;
(
  input  logic                 rclk,
  input  logic                 reset_in,
  input  logic [6*30-1:0]      req_count,
  input  logic [6*6-1:0]       req_tail,
  input  logic [6*18-1:0]      req_route,
  input  logic [6*48-1:0]      req_key,
  input  logic [6*30-1:0]      req_next_count,
  input  logic [6*6-1:0]       req_next_tail,
  input  logic [6*18-1:0]      req_next_route,
  input  logic [6*18-1:0]      win_add,
  input  logic [6*18-1:0]      credit_return,
  output logic [6*18-1:0]      grant_count,
  output logic [6*20-1:0]      xbar_select,
  output logic [6*4-1:0]       xbar_select_valid
);

  localparam int PORT_BITS = $clog2(NUM_PORTS);

  logic reset;

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][COUNT_BITS-1:0]       request_count;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       request_tail;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][ROUTE_BITS-1:0]       request_route;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][KEY_BITS-1:0]         request_key;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][COUNT_BITS-1:0]       request_next_count;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       request_next_tail;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][ROUTE_BITS-1:0]       request_next_route;
  logic [NUM_VCS-1:0]                                      rotation;
  logic [NUM_VCS-1:0][NUM_VCS-1:0]                         rotation_ahead;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][GRANT_BITS-1:0]       window_add;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][GRANT_BITS-1:0]       returned;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       waiting;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][ROUTE_BITS-1:0]       served_route;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       is_candidate;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       route_credit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]  offer;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_SUBCHANNELS:1]    finish;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]  grant;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][GRANT_BITS-1:0]       granted;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][1:0]                  lane_base;

  // Arrays by VC number are [v][o] or [v][p], arrays by output are [o][v].
  logic [NUM_VCS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0]        candidate_next;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]                       locked_by_vc;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0][PORT_BITS-1:0]        owner_by_vc;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]                       has_credit_by_vc;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0][KEY_BITS-1:0]         key_by_vc;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]                       waiting_by_vc;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0][ROUTE_BITS-1:0]       route_by_vc;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]                       route_credit_by_vc;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0]        output_candidate_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0]        output_candidate;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]  take;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       locked;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_BITS-1:0]        owner;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                       has_credit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_BITS-1:0]        xbar_source;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][1:0]                  xbar_start;

  always_ff @(posedge rclk) begin
    reset <= reset_in;
  end

  // AI
  always_ff @(posedge rclk) begin
    if (reset) begin
      request_count <= '0;
      request_tail <= '0;
      request_route <= '0;
      request_next_count <= '0;
      request_next_tail <= '0;
      request_next_route <= '0;
    end else begin
      request_count <= req_count;
      request_tail <= req_tail;
      request_route <= req_route;
      request_next_count <= req_next_count;
      request_next_tail <= req_next_tail;
      request_next_route <= req_next_route;
    end
  end

  always_ff @(posedge rclk) begin
    request_key <= req_key;
  end

  assign window_add = win_add;
  assign returned = credit_return;

  // lane split pointer
  always_ff @(posedge rclk) begin
    if (reset) begin
      rotation <= NUM_VCS'(1);
    end else begin
      rotation <= {rotation[NUM_VCS-2:0], rotation[NUM_VCS-1]};
    end
  end

  // VC u is ahead of v when it comes first counting up from the pointer
  always_comb begin
    for (int u = 0; u < NUM_VCS; u++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        rotation_ahead[u][v] = 1'b0;
        for (int r = 0; r < NUM_VCS; r++) begin
          if ((u - r + NUM_VCS) % NUM_VCS < (v - r + NUM_VCS) % NUM_VCS) begin
            rotation_ahead[u][v] = rotation_ahead[u][v] | rotation[r];
          end
        end
      end
    end
  end

  // regroup by VC number
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int n = 0; n < NUM_PORTS; n++) begin
        locked_by_vc[v][n] = locked[n][v];
        owner_by_vc[v][n] = owner[n][v];
        has_credit_by_vc[v][n] = has_credit[n][v];
        key_by_vc[v][n] = request_key[n][v];
        waiting_by_vc[v][n] = waiting[n][v];
        route_by_vc[v][n] = served_route[n][v];
        route_credit[n][v] = route_credit_by_vc[v][n];
        for (int p = 0; p < NUM_PORTS; p++) begin
          output_candidate_next[n][v][p] = candidate_next[v][n][p];
        end
      end
    end
  end

  // KC: candidates by VC number
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    scoter_alloc_candidate u_candidate (
      .key(key_by_vc[v]),
      .waiting(waiting_by_vc[v]),
      .route(route_by_vc[v]),
      .locked(locked_by_vc[v]),
      .owner(owner_by_vc[v]),
      .has_credit(has_credit_by_vc[v]),
      .candidate(candidate_next[v]),
      .route_credit(route_credit_by_vc[v])
    );
  end

  // Every input VC routes to one output, so it is the candidate of at most one
  // output VC and takes its grant from there.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        is_candidate[p][v] = 1'b0;
        grant[p][v] = '0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          is_candidate[p][v] = is_candidate[p][v] | candidate_next[v][o][p];
          grant[p][v] = grant[p][v] | ({NUM_SUBCHANNELS{output_candidate[o][v][p]}} & take[o][v]);
        end
      end
    end
  end

  // inputs
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
    scoter_alloc_input u_input (
      .rclk(rclk),
      .reset(reset),
      .count(request_count[p]),
      .route(request_route[p]),
      .tail(request_tail[p]),
      .next_count(request_next_count[p]),
      .next_route(request_next_route[p]),
      .next_tail(request_next_tail[p]),
      .win_add(window_add[p]),
      .candidate(is_candidate[p]),
      .route_credit(route_credit[p]),
      .rotation_ahead(rotation_ahead),
      .grant(grant[p]),
      .waiting(waiting[p]),
      .served_route(served_route[p]),
      .offer(offer[p]),
      .finish(finish[p]),
      .grant_count(granted[p]),
      .lane_base(lane_base[p])
    );
  end

  assign grant_count = granted;

  // outputs
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    scoter_alloc_output u_output (
      .rclk(rclk),
      .reset(reset),
      .candidate_next(output_candidate_next[o]),
      .key(request_key),
      .offer(offer),
      .finish(finish),
      .credit_return(returned[o]),
      .candidate(output_candidate[o]),
      .take(take[o]),
      .locked(locked[o]),
      .owner(owner[o]),
      .has_credit(has_credit[o]),
      .xbar_source(xbar_source[o]),
      .xbar_start(xbar_start[o])
    );

    scoter_alloc_xbar #(
      .OUTPUT_INDEX(o)
    ) u_xbar (
      .rclk(rclk),
      .reset(reset),
      .grant_count(granted),
      .lane_base(lane_base),
      .source(xbar_source[o]),
      .start(xbar_start[o]),
      .xbar_select(xbar_select[20*o+:20]),
      .xbar_select_valid(xbar_select_valid[4*o+:4])
    );
  end

  // An input VC holds at most one output VC
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check_input
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_check_vc
      logic [NUM_PORTS-1:0] held;

      for (genvar o = 0; o < NUM_PORTS; o++) begin : g_check_output
        assign held[o] = locked[o][v] && owner[o][v] == PORT_BITS'(p);
      end

      one_lock_per_vc: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
        (held & (held - 1'b1)) == '0)
        else $error("VC %0d of input %0d holds two output VCs", v, p);
    end
  end

endmodule
