// Pick and output VC state of one output port
//
// KC registers the candidate of each output VC and the rank order of the
// candidates. At SA each candidate's offer is limited by the credits of its
// output VC and dropped if the lock changed since KC, and the candidates take
// the four sub-channels in rank order. The same edge updates the credit
// counts and the locks that the next pick reads.
module scoter_alloc_output
  import scoter_pkg::*;
#(
  parameter int PORT_BITS = $clog2(NUM_PORTS)
) (
  input  logic                                                    rclk,
  input  logic                                                    reset,
  input  logic [NUM_VCS-1:0][NUM_PORTS-1:0]                       candidate_next,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][KEY_BITS-1:0]         key,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]  offer,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_SUBCHANNELS:1]    finish,
  input  logic [NUM_VCS-1:0][GRANT_BITS-1:0]                      credit_return,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]                       candidate,
  output logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]                 take,
  output logic [NUM_VCS-1:0]                                      locked,
  output logic [NUM_VCS-1:0][PORT_BITS-1:0]                       owner,
  output logic [NUM_VCS-1:0]                                      has_credit,
  output logic [NUM_VCS-1:0][PORT_BITS-1:0]                       xbar_source,
  output logic [NUM_VCS-1:0][1:0]                                 xbar_start
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int CREDIT_BITS = $clog2(CREDITS_PER_VC + 1);

  logic [NUM_VCS-1:0][PORT_BITS-1:0]         source_next;
  logic [NUM_VCS-1:0][KEY_BITS-1:0]          candidate_key;
  logic [NUM_VCS-1:0][NUM_VCS-1:0]           ahead_next;
  logic [NUM_VCS-1:0][NUM_VCS-1:0]           ahead_held;
  logic [NUM_VCS-1:0][NUM_VCS-1:0]           ahead;
  logic [NUM_VCS-1:0]                        was_locked;
  logic [NUM_VCS-1:0][CREDIT_BITS-1:0]       credit;

  logic [NUM_VCS-1:0][PORT_BITS-1:0]         source;
  logic [NUM_VCS-1:0]                        still_valid;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]   credit_now;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]   request;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]   asked_ahead;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:1]     candidate_finish;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:0]     take_value;
  logic [NUM_VCS-1:0]                        tail_reached;
  logic [NUM_VCS-1:0][CREDIT_BITS:0]         credit_sum;
  logic [NUM_VCS-1:0][1:0]                   credit_low;
  logic [NUM_VCS-1:0]                        credit_borrow;
  logic [NUM_VCS-1:0][CREDIT_BITS-1:0]       credit_next;
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS:0]     ahead_value;
  logic [NUM_VCS-1:0][1:0]                   start_next;

  // KC: candidate keys and sources
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      source_next[v] = '0;
      candidate_key[v] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        source_next[v] = source_next[v] | ({PORT_BITS{candidate_next[v][p]}} & PORT_BITS'(p));
        candidate_key[v] = candidate_key[v] | ({KEY_BITS{candidate_next[v][p]}} & key[p][v]);
      end
    end
  end

  scoter_alloc_rank u_rank (
    .key(candidate_key),
    .source(source_next),
    .ahead(ahead_next)
  );

  always_ff @(posedge rclk) begin
    if (reset) begin
      candidate <= '0;
      was_locked <= '0;
    end else begin
      candidate <= candidate_next;
      was_locked <= locked;
    end
  end

  // Only pairs u < v are registered, the rest is their complement.
  always_ff @(posedge rclk) begin
    for (int u = 0; u < NUM_VCS; u++) begin
      for (int v = u + 1; v < NUM_VCS; v++) begin
        ahead_held[u][v] <= ahead_next[u][v];
      end
    end
  end

  always_comb begin
    for (int u = 0; u < NUM_VCS; u++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (u < v) begin
          ahead[u][v] = ahead_held[u][v];
        end else if (u > v) begin
          ahead[u][v] = ~ahead_held[v][u];
        end else begin
          ahead[u][v] = 1'b0;
        end
      end
    end
  end

  // SA: offers at this output. An output VC without a candidate gets a
  // source that names no input, so that XS finds no grant for it.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      source[v] = '0;
      still_valid[v] = ~locked[v] & ~was_locked[v];
      request[v] = '0;
      candidate_finish[v] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        source[v] = source[v] | ({PORT_BITS{candidate[v][p]}} & PORT_BITS'(p));
        still_valid[v] = still_valid[v] | (locked[v] && owner[v] == PORT_BITS'(p) && candidate[v][p]);
        request[v] = request[v] | ({NUM_SUBCHANNELS{candidate[v][p]}} & offer[p][v]);
        candidate_finish[v] = candidate_finish[v] | ({NUM_SUBCHANNELS{candidate[v][p]}} & finish[p][v]);
      end
      if (candidate[v] == '0) begin
        source[v] = '1;
      end
      for (int i = 0; i < NUM_SUBCHANNELS; i++) begin
        credit_now[v][i] = credit[v] > CREDIT_BITS'(i);
      end
      request[v] = request[v] & credit_now[v] & {NUM_SUBCHANNELS{still_valid[v]}};
    end
  end

  // pick
  scoter_alloc_share #(
    .NUM_REQUESTS(NUM_VCS)
  ) u_pick (
    .request(request),
    .ahead(ahead),
    .share(take),
    .asked_ahead(asked_ahead)
  );

  // A take that reaches the tail frees the output VC, else the first take
  // of a free output VC locks it.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      take_value[v] = {1'b0, take[v]} ^ {take[v], 1'b1};
      tail_reached[v] = (candidate_finish[v] & take_value[v][NUM_SUBCHANNELS:1]) != '0;
      credit_sum[v] = (CREDIT_BITS + 1)'(credit[v]) + (CREDIT_BITS + 1)'(credit_return[v]);
      has_credit[v] = credit[v] != '0;
    end
  end

  // The take only selects among values made before it is known, so that the
  // credit loop ends in a few gates: the two low bits by the take, the upper
  // bits decremented or not.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      credit_low[v] = {2{take_value[v][NUM_SUBCHANNELS]}} & credit_sum[v][1:0];
      credit_borrow[v] = take_value[v][NUM_SUBCHANNELS];
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        credit_low[v] = credit_low[v] | ({2{take_value[v][k]}} & (credit_sum[v][1:0] - 2'(k)));
        credit_borrow[v] = credit_borrow[v] | (take_value[v][k] && credit_sum[v][1:0] < 2'(k));
      end
      if (credit_borrow[v]) begin
        credit_next[v] = CREDIT_BITS'({credit_sum[v][CREDIT_BITS:2] - 1'b1, credit_low[v]});
      end else begin
        credit_next[v] = CREDIT_BITS'({credit_sum[v][CREDIT_BITS:2], credit_low[v]});
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (reset) begin
      credit <= '0;
      locked <= '0;
      owner <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        credit[v] <= credit_next[v];
        locked[v] <= (locked[v] | take[v][0]) & ~tail_reached[v];
        if (!locked[v] && take[v][0]) begin
          owner[v] <= source[v];
        end
      end
    end
  end

  // first sub-channel of each take, for XS
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      ahead_value[v] = {1'b0, asked_ahead[v]} ^ {asked_ahead[v], 1'b1};
      start_next[v] = '0;
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        start_next[v] = start_next[v] | ({2{ahead_value[v][k]}} & 2'(k));
      end
    end
  end

  always_ff @(posedge rclk) begin
    xbar_source <= source;
    xbar_start <= start_next;
  end

  // invariants
  sub_channels_within_output: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
    $countones(take) <= NUM_SUBCHANNELS)
    else $error("more than four flits granted at one output");

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check
    credit_not_negative: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      credit_sum[v] >= $countones(take[v]))
      else $error("credit count of VC %0d below zero", v);

    credit_within_buffer: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      credit[v] <= CREDIT_BITS'(CREDITS_PER_VC))
      else $error("credit count of VC %0d above Q", v);

    locked_to_owner: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      !(locked[v] && take[v][0]) || candidate[v][owner[v]])
      else $error("output VC %0d granted to an input that does not hold it", v);

    one_candidate: assert property (@(posedge rclk) disable iff (reset !== 1'b0 || !checks_armed)
      (candidate[v] & (candidate[v] - 1'b1)) == '0)
      else $error("output VC %0d has more than one candidate", v);
  end

endmodule
