// Head window of one VC
//
// Six slots hold copies of the VC's oldest flits for the lanes. Flits are
// numbered modulo 12 as they enter (the window sequence), flit w goes to slot
// w mod 6, and its bank is w mod 4, so each slot takes data from only two of
// the four bank columns. Up to four consecutive flits are written per edge.
module scoter_head_window
  import scoter_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,

  input  logic [3:0]                             write_base,
  input  logic [2:0]                             write_count,
  input  logic [NUM_BANKS-1:0][FLIT_BITS-1:0]    column_data,
  input  logic [NUM_BANKS-1:0]                   column_tail,

  output logic [WINDOW_DEPTH-1:0][FLIT_BITS-1:0] slot_data,
  output logic [WINDOW_DEPTH-1:0]                slot_tail
);

  logic [2:0] base_slot;
  logic base_upper;

  assign base_upper = (write_base >= 4'd6);
  assign base_slot = base_upper ? 3'(write_base - 4'd6) : write_base[2:0];

  for (genvar j = 0; j < WINDOW_DEPTH; j++) begin : g_slot
    localparam int LOWER_BANK = j % NUM_BANKS;
    localparam int UPPER_BANK = (j + 2) % NUM_BANKS;

    logic [2:0] offset;
    logic write;
    logic upper;
    logic slot_clk;

    assign offset = (3'(j) >= base_slot) ? 3'(3'(j) - base_slot) : 3'(3'(j) + 3'd6 - base_slot);
    assign write = (offset < write_count);
    assign upper = (3'(j) < base_slot) ^ base_upper;

    scoter_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    logic [FLIT_BITS-1:0] data;
    logic tail;

    always_ff @(posedge slot_clk) begin
      data <= upper ? column_data[UPPER_BANK] : column_data[LOWER_BANK];
      tail <= upper ? column_tail[UPPER_BANK] : column_tail[LOWER_BANK];
    end

    assign slot_data[j] = data;
    assign slot_tail[j] = tail;
  end

endmodule
