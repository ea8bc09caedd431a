// Ordered share of one group of four channels
//
// Every request takes min(request, 4 - S) channels, where S is the sum of the
// requests ahead of it. Counts are thermometer codes (bit i set when the count
// exceeds i), so a minimum is an AND and each S comes from a tree of
// saturating adds with no carry chain. The order is given as pairwise bits.
module scoter_alloc_share
  import scoter_pkg::*;
#(
  parameter int NUM_REQUESTS = NUM_VCS
) (
  input  logic [NUM_REQUESTS-1:0][NUM_SUBCHANNELS-1:0] request,
  input  logic [NUM_REQUESTS-1:0][NUM_REQUESTS-1:0]    ahead,
  output logic [NUM_REQUESTS-1:0][NUM_SUBCHANNELS-1:0] share,
  output logic [NUM_REQUESTS-1:0][NUM_SUBCHANNELS-1:0] asked_ahead
);

  localparam int NODES = 2 * NUM_REQUESTS - 1;

  // a + b > k when a > k, b > k, or a > i and b > k - 1 - i
  function automatic logic [NUM_SUBCHANNELS-1:0] saturating_add(
    input logic [NUM_SUBCHANNELS-1:0] a,
    input logic [NUM_SUBCHANNELS-1:0] b
  );
    logic [NUM_SUBCHANNELS-1:0] sum;
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  for (genvar v = 0; v < NUM_REQUESTS; v++) begin : g_request
    logic [NODES-1:0][NUM_SUBCHANNELS-1:0] node;

    // leaves, then a balanced tree
    always_comb begin
      for (int u = 0; u < NUM_REQUESTS; u++) begin
        node[NUM_REQUESTS-1+u] = (u != v && ahead[u][v]) ? request[u] : '0;
      end
      for (int n = NUM_REQUESTS - 2; n >= 0; n--) begin
        node[n] = saturating_add(node[2*n+1], node[2*n+2]);
      end
    end

    assign asked_ahead[v] = node[0];

    for (genvar i = 0; i < NUM_SUBCHANNELS; i++) begin : g_bit
      assign share[v][i] = request[v][i] & ~asked_ahead[v][NUM_SUBCHANNELS-1-i];
    end
  end

endmodule
