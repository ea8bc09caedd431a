// Write queue of one bank
//
// Flits that arrive for a bank while its write port is busy wait here, oldest
// first, and the bank writes one flit every cycle: the queue head if there is
// one, else the first arriving flit directly. A refill looks a row up here and
// reads a hit into the capture register, because the bank holds the flit only
// after its write. Four entries are enough for any legal input.
module scoter_write_queue
  import scoter_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic [NUM_SUBCHANNELS-1:0]          incoming,
  input  logic [NUM_SUBCHANNELS-1:0][5:0]     incoming_row,
  input  logic [NUM_SUBCHANNELS-1:0][63:0]    incoming_data,
  output logic [NUM_SUBCHANNELS-1:0]          direct,
  output logic [63:0]                         direct_data,

  output logic                                write_enable,
  output logic [5:0]                          write_row,
  output logic [63:0]                         write_data,

  input  logic [NUM_VCS-1:0][5:0]             lookup_row,
  output logic [NUM_VCS-1:0]                  lookup_hit,
  output logic [NUM_VCS-1:0][WRITE_QUEUE_DEPTH-1:0] lookup_entry,

  input  logic                                read_enable,
  input  logic [WRITE_QUEUE_DEPTH-1:0]        read_entry,
  output logic [63:0]                         read_data
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int DEPTH = WRITE_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][5:0] entry_row;
  logic [DEPTH-1:0] entry_valid;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS-1:0] tail;
  logic busy;

  assign busy = (count != '0);
  assign tail = head + count[POINTER_BITS-1:0];

  // first arriving flit
  logic [NUM_SUBCHANNELS-1:0] first;
  logic [5:0] first_row;

  always_comb begin
    first = '0;
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      first[k] = incoming[k] && ((incoming & ((1 << k) - 1)) == '0);
    end
  end

  always_comb begin
    direct_data = '0;
    first_row = '0;
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      direct_data = direct_data | ({64{first[k]}} & incoming_data[k]);
      first_row = first_row | ({6{first[k]}} & incoming_row[k]);
    end
  end

  assign direct = busy ? '0 : first;

  // enqueue positions
  logic [NUM_SUBCHANNELS-1:0] enqueue;
  logic [NUM_SUBCHANNELS-1:0][POINTER_BITS-1:0] position;
  logic [2:0] enqueue_count;

  assign enqueue = incoming & ~direct;

  always_comb begin
    enqueue_count = '0;
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      position[k] = tail + enqueue_count[POINTER_BITS-1:0];
      enqueue_count = enqueue_count + 3'(enqueue[k]);
    end
  end

  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0][63:0] load_data;
  logic [DEPTH-1:0][5:0] load_row;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      load[e] = 1'b0;
      load_data[e] = '0;
      load_row[e] = '0;
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        if (enqueue[k] && position[k] == POINTER_BITS'(e)) begin
          load[e] = 1'b1;
          load_data[e] = load_data[e] | incoming_data[k];
          load_row[e] = load_row[e] | incoming_row[k];
        end
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    scoter_clock_gate u_gate (
      .clk(clk),
      .enable(load[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] data;
    logic [5:0] row;

    always_ff @(posedge entry_clk) begin
      data <= load_data[e];
      row <= load_row[e];
    end

    assign entry_data[e] = data;
    assign entry_row[e] = row;

    assign entry_valid[e] = (POINTER_BITS'(e - int'(head)) < count[POINTER_BITS-1:0]) || count[POINTER_BITS];
  end

  // head and count
  logic [POINTER_BITS+1:0] next_count;

  assign next_count = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(enqueue_count) - (POINTER_BITS+2)'(busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(busy);
      count <= next_count[POINTER_BITS:0];
    end
  end

  // bank write port
  assign write_enable = busy || (incoming != '0);
  assign write_row = busy ? entry_row[head] : first_row;
  assign write_data = busy ? entry_data[head] : direct_data;

  // row lookup for refills
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int e = 0; e < DEPTH; e++) begin
        lookup_entry[v][e] = entry_valid[e] && (entry_row[e] == lookup_row[v]);
      end
      lookup_hit[v] = (lookup_entry[v] != '0);
    end
  end

  // capture of a queue read
  logic capture_clk;
  logic [63:0] capture_data;

  always_comb begin
    capture_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      capture_data = capture_data | ({64{read_entry[e]}} & entry_data[e]);
    end
  end

  scoter_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= capture_data;
  end

  // checks
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) next_count <= (POINTER_BITS+2)'(DEPTH));
  read_hits_valid_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) !read_enable || ((read_entry & entry_valid) != '0));

endmodule
