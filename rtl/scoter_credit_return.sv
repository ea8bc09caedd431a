// Upstream credit return
//
// Each VC counts the credits it owes upstream, Q after reset and one more for
// every flit read onto a lane. Every cycle up to four owed credits go back,
// one per sub-channel, taken in an order of the VCs that rotates by one VC
// every cycle. The counters themselves rotate through that order, so the
// split of the sub-channels needs no multiplexer in front of it. Returns
// start CREDIT_START_DELAY cycles after reset ends.
module scoter_credit_return
  import scoter_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [NUM_VCS-1:0][2:0]                 sent,
  output logic [NUM_SUBCHANNELS-1:0]              credit_valid,
  output logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0] credit_vc
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int OWED_BITS = $clog2(CREDITS_PER_VC + 1);
  localparam int DELAY_BITS = $clog2(CREDIT_START_DELAY);
  localparam int LIMIT = NUM_SUBCHANNELS;

  // Saturating sum of two counts in thermometer code (bit j: count > j).
  function automatic logic [LIMIT-1:0] thermometer_add(input logic [LIMIT-1:0] a, input logic [LIMIT-1:0] b);
    logic [LIMIT-1:0] sum;
    for (int j = 0; j < LIMIT; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j-1-i]);
      end
    end
    return sum;
  endfunction

  // start delay
  logic [DELAY_BITS-1:0] delay;
  logic returning;

  assign returning = (delay == DELAY_BITS'(CREDIT_START_DELAY - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      delay <= '0;
    end else if (!returning) begin
      delay <= delay + 1'b1;
    end
  end

  // Position r holds the counter of VC order_vc[r]. Position 0 is served first.
  logic [NUM_VCS-1:0][OWED_BITS-1:0] owed;
  logic [NUM_VCS-1:0][VC_BITS-1:0] order_vc;

  // offers and their running sums
  logic [NUM_VCS-1:0][LIMIT-1:0] offer;
  logic [NUM_VCS:0][LIMIT-1:0] ahead;

  always_comb begin
    for (int r = 0; r < NUM_VCS; r++) begin
      for (int j = 0; j < LIMIT; j++) begin
        offer[r][j] = returning && (owed[r] > OWED_BITS'(j));
      end
    end
  end

  always_comb begin
    logic [LIMIT-1:0] sum;
    sum = '0;
    for (int r = 0; r < NUM_VCS; r++) begin
      ahead[r] = sum;
      sum = thermometer_add(sum, offer[r]);
    end
    ahead[NUM_VCS] = sum;
  end

  // sub-channel split
  logic [NUM_SUBCHANNELS-1:0][NUM_VCS-1:0] assigned;
  logic [NUM_VCS-1:0][2:0] take;

  always_comb begin
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      for (int r = 0; r < NUM_VCS; r++) begin
        assigned[k][r] = !ahead[r][k] && ahead[r+1][k];
      end
    end
    for (int r = 0; r < NUM_VCS; r++) begin
      take[r] = '0;
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        take[r] = take[r] + 3'(assigned[k][r]);
      end
    end
  end

  // counters, rotated by one position every cycle
  for (genvar r = 0; r < NUM_VCS; r++) begin : g_owed
    localparam int FROM = (r + 1) % NUM_VCS;

    logic [2:0] added;

    always_comb begin
      added = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (order_vc[FROM] == VC_BITS'(v)) begin
          added = sent[v];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        owed[r] <= OWED_BITS'(CREDITS_PER_VC);
        order_vc[r] <= VC_BITS'(r);
      end else begin
        owed[r] <= owed[FROM] - OWED_BITS'(take[FROM]) + OWED_BITS'(added);
        order_vc[r] <= order_vc[FROM];
      end
    end

    owed_within_buffer: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) owed[r] <= OWED_BITS'(CREDITS_PER_VC));
  end

  // credit register
  logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0] next_vc;

  always_comb begin
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      next_vc[k] = '0;
      for (int r = 0; r < NUM_VCS; r++) begin
        next_vc[k] = next_vc[k] | ({VC_BITS{assigned[k][r]}} & order_vc[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= '0;
      credit_vc <= '0;
    end else begin
      credit_valid <= ahead[NUM_VCS];
      credit_vc <= next_vc;
    end
  end

endmodule
