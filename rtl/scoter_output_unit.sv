// Output unit of one port
//
// Each output sub-channel has a crossbar column over the 24 lanes of the
// router (the own four first, then the other partitions' in port order) and
// loads the selected lane into the output register. Downstream credits are
// registered, counted per VC and registered again for the allocator.
module scoter_output_unit
  import scoter_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,

  input  logic [NUM_SUBCHANNELS-1:0]                    lane_valid,
  input  logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0]       lane_vc,
  input  logic [NUM_SUBCHANNELS-1:0]                    lane_tail,
  input  logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0]     lane_data,

  input  logic [XBAR_INPUTS-NUM_SUBCHANNELS-1:0]             xbar_valid,
  input  logic [(XBAR_INPUTS-NUM_SUBCHANNELS)*VC_BITS-1:0]   xbar_vc,
  input  logic [XBAR_INPUTS-NUM_SUBCHANNELS-1:0]             xbar_tail,
  input  logic [(XBAR_INPUTS-NUM_SUBCHANNELS)*FLIT_BITS-1:0] xbar_data,
  input  logic [NUM_SUBCHANNELS*LANE_SELECT_BITS-1:0]   xbar_select,
  input  logic [NUM_SUBCHANNELS-1:0]                    xbar_select_valid,

  output logic [NUM_SUBCHANNELS-1:0]                    out_valid,
  output logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0]       out_vc,
  output logic [NUM_SUBCHANNELS-1:0]                    out_tail,
  output logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0]     out_data,

  input  logic [NUM_SUBCHANNELS-1:0]                    link_out_credit,
  input  logic [NUM_SUBCHANNELS*VC_BITS-1:0]            link_out_credit_vc,
  output logic [NUM_VCS-1:0][2:0]                       credit_return,

  output logic [2:0]                                    tx_flits
);

  // all lanes, own first
  logic [XBAR_INPUTS-1:0] all_valid;
  logic [XBAR_INPUTS-1:0][VC_BITS-1:0] all_vc;
  logic [XBAR_INPUTS-1:0] all_tail;
  logic [XBAR_INPUTS-1:0][FLIT_BITS-1:0] all_data;

  assign all_valid = {xbar_valid, lane_valid};
  assign all_vc = {xbar_vc, lane_vc};
  assign all_tail = {xbar_tail, lane_tail};
  assign all_data = {xbar_data, lane_data};

  // crossbar columns and output register
  for (genvar s = 0; s < NUM_SUBCHANNELS; s++) begin : g_column
    logic [XBAR_INPUTS-1:0] pick;
    logic next_valid;
    logic [VC_BITS-1:0] next_vc;
    logic next_tail;
    logic [FLIT_BITS-1:0] next_data;
    logic out_clk;

    always_comb begin
      for (int i = 0; i < XBAR_INPUTS; i++) begin
        pick[i] = (xbar_select[LANE_SELECT_BITS*s +: LANE_SELECT_BITS] == LANE_SELECT_BITS'(i));
      end
    end

    always_comb begin
      next_valid = 1'b0;
      next_vc = '0;
      next_tail = 1'b0;
      next_data = '0;
      for (int i = 0; i < XBAR_INPUTS; i++) begin
        next_valid = next_valid | (pick[i] & all_valid[i]);
        next_vc = next_vc | ({VC_BITS{pick[i]}} & all_vc[i]);
        next_tail = next_tail | (pick[i] & all_tail[i]);
        next_data = next_data | ({FLIT_BITS{pick[i]}} & all_data[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[s] <= 1'b0;
      end else begin
        out_valid[s] <= xbar_select_valid[s] && next_valid;
      end
    end

    scoter_clock_gate u_gate (
      .clk(clk),
      .enable(xbar_select_valid[s]),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    logic [VC_BITS-1:0] vc;
    logic tail;
    logic [FLIT_BITS-1:0] data;

    always_ff @(posedge out_clk) begin
      vc <= next_vc;
      tail <= next_tail;
      data <= next_data;
    end

    assign out_vc[s] = vc;
    assign out_tail[s] = tail;
    assign out_data[s] = data;
  end

  // downstream credits
  logic [NUM_SUBCHANNELS-1:0] credit_valid;
  logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0] credit_vc;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= '0;
      credit_vc <= '0;
    end else begin
      credit_valid <= link_out_credit;
      credit_vc <= link_out_credit_vc;
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_credit
    logic [2:0] count;

    always_comb begin
      count = '0;
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        count = count + 3'(credit_valid[k] && credit_vc[k] == VC_BITS'(v));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_return[v] <= '0;
      end else begin
        credit_return[v] <= count;
      end
    end
  end

  // sent flits for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_flits <= '0;
    end else begin
      tx_flits <= 3'(out_valid[0]) + 3'(out_valid[1]) + 3'(out_valid[2]) + 3'(out_valid[3]);
    end
  end

endmodule
