// Rank order of the candidates at one output
module scoter_alloc_rank
  import scoter_pkg::*;
#(
  parameter int PORT_BITS = $clog2(NUM_PORTS)
) (
  input  logic [NUM_VCS-1:0][KEY_BITS-1:0]  key,
  input  logic [NUM_VCS-1:0][PORT_BITS-1:0] source,
  output logic [NUM_VCS-1:0][NUM_VCS-1:0]   ahead
);

  // Equal keys go to the lower input, then to the lower VC number, so the
  // inverted input index extends the key and u < v wins what is left.
  for (genvar u = 0; u < NUM_VCS; u++) begin : g_row
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_column
      if (u < v) begin : g_compare
        assign ahead[u][v] = {key[u], ~source[u]} >= {key[v], ~source[v]};
      end else if (u > v) begin : g_mirror
        assign ahead[u][v] = ~ahead[v][u];
      end else begin : g_self
        assign ahead[u][v] = 1'b0;
      end
    end
  end

endmodule
