// Refill arbiter of the four bank read ports
//
// Each VC asks for the banks of the next flits it can take into its window,
// which are consecutive banks from its fetch bank. Every bank serves one VC,
// in an order that rotates by one VC every cycle and is the same at all banks,
// so the first VC in the order gets all its banks. A VC keeps only the banks
// up to its first loss, because its window fills in sequence order. Banks
// that a VC loses this way go to the VCs after it: a first pass finds the
// banks each VC is sure to keep, and a VC stopped by one of them no longer
// asks for the rest of its run.
module scoter_refill_arbiter
  import scoter_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [NUM_VCS-1:0][NUM_BANKS-1:0]      request,
  input  logic [NUM_VCS-1:0][1:0]                first_bank,
  output logic [NUM_VCS-1:0][NUM_BANKS-1:0]      winner,
  output logic [NUM_VCS-1:0][NUM_BANKS-1:0]      used,
  output logic [NUM_VCS-1:0][2:0]                run
);

  localparam int POINTER_BITS = $clog2(NUM_VCS);

  logic [POINTER_BITS-1:0] pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (pointer == POINTER_BITS'(NUM_VCS - 1)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // order of each VC behind the pointer
  logic [NUM_VCS-1:0][POINTER_BITS-1:0] rank;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (POINTER_BITS'(v) >= pointer) begin
        rank[v] = POINTER_BITS'(POINTER_BITS'(v) - pointer);
      end else begin
        rank[v] = POINTER_BITS'(POINTER_BITS'(v) + POINTER_BITS'(NUM_VCS) - pointer);
      end
    end
  end

  // banks that a VC is sure to use, because no VC before it asks for them
  // or for an earlier bank of its run
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] first_winner;
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] sure;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        first_winner[v][b] = request[v][b];
        for (int u = 0; u < NUM_VCS; u++) begin
          if (u != v && rank[u] < rank[v] && request[u][b]) begin
            first_winner[v][b] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] offset;
        offset = 2'(b) - first_bank[v];
        sure[v][b] = first_winner[v][b];
        for (int c = 0; c < NUM_BANKS; c++) begin
          if (2'(2'(c) - first_bank[v]) < offset && !first_winner[v][c]) begin
            sure[v][b] = 1'b0;
          end
        end
      end
    end
  end

  // A VC that a sure bank of an earlier VC stops gives up the rest of its
  // run, so those banks stay free for the VCs after it.
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] taken;
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] live;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        taken[v][b] = 1'b0;
        for (int u = 0; u < NUM_VCS; u++) begin
          if (u != v && rank[u] < rank[v] && sure[u][b]) begin
            taken[v][b] = 1'b1;
          end
        end
      end
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] offset;
        offset = 2'(b) - first_bank[v];
        live[v][b] = request[v][b];
        for (int c = 0; c < NUM_BANKS; c++) begin
          if (2'(2'(c) - first_bank[v]) <= offset && taken[v][c]) begin
            live[v][b] = 1'b0;
          end
        end
      end
    end
  end

  // one winner per bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        winner[v][b] = live[v][b];
        for (int u = 0; u < NUM_VCS; u++) begin
          if (u != v && rank[u] < rank[v] && live[u][b]) begin
            winner[v][b] = 1'b0;
          end
        end
      end
    end
  end

  // banks kept up to the first loss
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] offset;
        offset = 2'(b) - first_bank[v];
        used[v][b] = winner[v][b];
        for (int c = 0; c < NUM_BANKS; c++) begin
          if (2'(2'(c) - first_bank[v]) < offset && !winner[v][c]) begin
            used[v][b] = 1'b0;
          end
        end
      end
      run[v] = 3'(used[v][0]) + 3'(used[v][1]) + 3'(used[v][2]) + 3'(used[v][3]);
    end
  end

endmodule
