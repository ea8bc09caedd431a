// Candidates of the output VCs of one VC number
//
// The six inputs' keys of this VC number are compared pairwise, and each
// output VC gets one candidate: its lock owner while it is locked, else the
// best-ranked input whose packet routes there and still has flits to grant.
// Ties go to the lower input, except between two saturated keys (0xFF),
// where the first input after the output VC's last owner goes first, so
// that starved VCs take a free output VC in turn. Whether the output VC of
// each input's route has credits is looked up here too, because the route
// is at hand.
module scoter_alloc_candidate
  import scoter_pkg::*;
#(
  parameter int PORT_BITS = $clog2(NUM_PORTS)
) (
  input  logic [NUM_PORTS-1:0][KEY_BITS-1:0]   key,
  input  logic [NUM_PORTS-1:0]                 waiting,
  input  logic [NUM_PORTS-1:0][ROUTE_BITS-1:0] route,
  input  logic [NUM_PORTS-1:0]                 locked,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]  owner,
  input  logic [NUM_PORTS-1:0]                 has_credit,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  candidate,
  output logic [NUM_PORTS-1:0]                 route_credit
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0]                saturated;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] ahead_at;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] want;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] best;

  // pairwise key order, one comparator per pair
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_row
    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_column
      if (p < q) begin : g_compare
        assign ahead[p][q] = key[p] >= key[q];
      end else if (p > q) begin : g_mirror
        assign ahead[p][q] = ~ahead[q][p];
      end else begin : g_self
        assign ahead[p][q] = 1'b0;
      end
    end
  end

  // Saturated keys in turn from the last owner: input p comes before a
  // higher input q unless the last owner lies in [p, q).
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_saturated
    assign saturated[p] = key[p] == '1;
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_turn
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_row
      for (genvar q = 0; q < NUM_PORTS; q++) begin : g_column
        if (p < q) begin : g_compare
          assign ahead_at[o][p][q] = (saturated[p] && saturated[q]) ? !(owner[o] >= PORT_BITS'(p) && owner[o] < PORT_BITS'(q)) : ahead[p][q];
        end else if (p > q) begin : g_mirror
          assign ahead_at[o][p][q] = ~ahead_at[o][q][p];
        end else begin : g_self
          assign ahead_at[o][p][q] = 1'b0;
        end
      end
    end
  end

  // requests by output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input
      assign want[o][p] = waiting[p] && route[p] == ROUTE_BITS'(o);
    end
  end

  // best-ranked request of each output
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        best[o][p] = want[o][p];
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != p) begin
            best[o][p] = best[o][p] & (~want[o][q] | ahead_at[o][p][q]);
          end
        end
      end
    end
  end

  // lock owner first
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (locked[o]) begin
          candidate[o][p] = want[o][p] && owner[o] == PORT_BITS'(p);
        end else begin
          candidate[o][p] = best[o][p];
        end
      end
    end
  end

  // credits at each input's route
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      route_credit[p] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        route_credit[p] = route_credit[p] | (route[p] == ROUTE_BITS'(o) && has_credit[o]);
      end
    end
  end

endmodule
