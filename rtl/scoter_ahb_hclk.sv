// AHB slave, hclk side
//
// CONFIG, WEIGHT and STATUS are answered here without wait states. An access
// to a flit counter is passed to the rclk side as a four-phase request with
// its data held, and HREADYOUT stays low until the answer is back. CONFIG and
// WEIGHT are pushed to rclk by a second handshake after every write, after
// hrst_n, and whenever the rclk side reports that its copy has gone back to
// the defaults.
module scoter_ahb_hclk
  import scoter_pkg::*;
#(
  parameter logic [23:0] WEIGHT_RESET = 24'h111111,
  parameter logic [2:0] SHIFT_RESET = 3'd4
) (
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        count_request,
  output logic        count_write,
  output logic        count_tx,
  output logic [2:0]  count_port,
  output logic [31:0] count_write_data,
  input  logic        count_ack,
  input  logic [31:0] count_read_data,
  input  logic        count_error,

  output logic        config_request,
  output logic [23:0] send_weight,
  output logic [2:0]  send_shift,
  input  logic        config_ack,
  input  logic        config_stale,
  input  logic        rclk_reset
);

  // An acknowledge raised for a request from before hrst_n can still be on
  // its way through the synchronizers for about five hclk cycles after the
  // reset. We start no request until this count has run out, so such an
  // acknowledge is never taken for a new one.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // State codes carry HREADYOUT in bit 0 and HRESP in bit 1.
  typedef enum logic [2:0] {
    IDLE = 3'b001,
    ERROR_FIRST = 3'b010,
    ERROR_SECOND = 3'b011,
    COUNT_START = 3'b000,
    COUNT_WAIT = 3'b100
  } state_t;

  state_t state;
  state_t state_next;

  logic reset;
  logic count_ack_seen;
  logic config_ack_seen;
  logic config_stale_seen;
  logic rclk_reset_seen;

  logic transfer;
  logic accept;
  logic word_access;
  logic low_page;
  logic select_config;
  logic select_weight;
  logic select_status;
  logic select_count;

  logic write_config;
  logic write_weight;
  logic [2:0] shift;
  logic [2:0] shift_next;
  logic [23:0] weight;
  logic [23:0] weight_next;
  logic config_dirty;
  logic config_pending;
  logic config_start;
  logic [31:0] register_value;
  logic [2:0] settle_count;
  logic settled;
  logic access_write;
  logic access_tx;
  logic [2:0] access_port;
  logic count_free;

  assign reset = !hrst_n;

  // Synchronizers from rclk
  scoter_sync u_count_ack_sync (
    .clk(hclk),
    .reset(reset),
    .d(count_ack),
    .q(count_ack_seen)
  );

  scoter_sync u_config_ack_sync (
    .clk(hclk),
    .reset(reset),
    .d(config_ack),
    .q(config_ack_seen)
  );

  scoter_sync u_config_stale_sync (
    .clk(hclk),
    .reset(reset),
    .d(config_stale),
    .q(config_stale_seen)
  );

  scoter_sync u_rclk_reset_sync (
    .clk(hclk),
    .reset(reset),
    .d(rclk_reset),
    .q(rclk_reset_seen)
  );

  // Address phase decode
  assign transfer = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hready;
  assign accept = transfer && ahb_hreadyout;
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign low_page = ahb_haddr[11:7] == 5'd0;
  assign select_config = low_page && (ahb_haddr[6:2] == 5'h00);
  assign select_weight = low_page && (ahb_haddr[6:2] == 5'h01);
  assign select_status = low_page && (ahb_haddr[6:2] == 5'h02);
  assign select_count = low_page && ahb_haddr[6] && (ahb_haddr[4:2] < 3'(NUM_PORTS));

  // Transfer state
  assign count_free = settled && !count_ack_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        if (accept && !word_access) begin
          state_next = ERROR_FIRST;
        end else if (accept && select_count) begin
          state_next = COUNT_START;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      COUNT_START: begin
        if (count_free) begin
          state_next = COUNT_WAIT;
        end
      end
      COUNT_WAIT: begin
        if (count_ack_seen && count_error) begin
          state_next = ERROR_FIRST;
        end else if (count_ack_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // hrst_n may fall between two hclk edges, and the state register only
  // sees it at the next one, so the outputs also take hrst_n directly:
  // HREADYOUT high and HRESP OKAY at every edge that samples it low.
  assign ahb_hreadyout = state[0] || reset;
  assign ahb_hresp = state[1] && !reset;

  // Settling time after hrst_n
  always_ff @(posedge hclk) begin
    if (reset) begin
      settle_count <= SETTLE_CYCLES;
    end else if (!settled) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign settled = settle_count == 3'd0;

  // CONFIG and WEIGHT
  always_ff @(posedge hclk) begin
    if (reset) begin
      write_config <= 1'b0;
      write_weight <= 1'b0;
    end else begin
      write_config <= accept && word_access && ahb_hwrite && select_config;
      write_weight <= accept && word_access && ahb_hwrite && select_weight;
    end
  end

  assign shift_next = write_config ? ahb_hwdata[2:0] : shift;
  assign weight_next = write_weight ? ahb_hwdata[23:0] : weight;

  always_ff @(posedge hclk) begin
    if (reset) begin
      shift <= SHIFT_RESET;
      weight <= WEIGHT_RESET;
    end else begin
      shift <= shift_next;
      weight <= weight_next;
    end
  end

  // Read data
  assign config_pending = config_dirty || write_config || write_weight || config_request || config_stale_seen;

  always_comb begin
    register_value = '0;
    if (select_config) begin
      register_value[2:0] = shift_next;
    end
    if (select_weight) begin
      register_value[23:0] = weight_next;
    end
    if (select_status) begin
      register_value[1:0] = {config_pending, rclk_reset_seen};
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else if (state == COUNT_WAIT && count_ack_seen) begin
      ahb_hrdata <= count_read_data;
    end else if (accept && !ahb_hwrite) begin
      ahb_hrdata <= register_value;
    end
  end

  // Counter request
  always_ff @(posedge hclk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_tx <= 1'b0;
      access_port <= '0;
    end else if (accept) begin
      access_write <= ahb_hwrite;
      access_tx <= ahb_haddr[5];
      access_port <= ahb_haddr[4:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      count_request <= 1'b0;
    end else if (state == COUNT_START && count_free) begin
      count_request <= 1'b1;
    end else if (state == COUNT_WAIT && count_ack_seen) begin
      count_request <= 1'b0;
    end
  end

  // The request and configuration words are left out of hrst_n. The rclk side
  // may still take a request that was up when hrst_n came, and it must then
  // read the old word whole, not one that the reset changes under it.
  always_ff @(posedge hclk) begin
    if (state == COUNT_START && count_free && !reset) begin
      count_write <= access_write;
      count_tx <= access_tx;
      count_port <= access_port;
      count_write_data <= ahb_hwdata;
    end
  end

  // Configuration push
  assign config_start = settled && !config_request && !config_ack_seen && (config_dirty || (config_stale_seen && !rclk_reset_seen));

  always_ff @(posedge hclk) begin
    if (reset) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
    end else if (config_start) begin
      config_request <= 1'b1;
      config_dirty <= 1'b0;
    end else begin
      if (config_ack_seen) begin
        config_request <= 1'b0;
      end
      if (write_config || write_weight) begin
        config_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (config_start && !reset) begin
      send_weight <= weight_next;
      send_shift <= shift_next;
    end
  end

  // Protocol checks
  property error_has_two_cycles;
    @(posedge hclk) disable iff (reset)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout;
  endproperty

  property error_second_after_first;
    @(posedge hclk) disable iff (reset)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout);
  endproperty

  property ready_in_reset;
    @(posedge hclk)
    reset |-> ahb_hreadyout && !ahb_hresp;
  endproperty

  property ready_after_reset;
    @(posedge hclk)
    reset |=> ahb_hreadyout && !ahb_hresp;
  endproperty

  // Sixteen cycles cover the settling time and one round trip to rclk.
  /* verilator lint_off TICKCOUNT */
  property wait_ends;
    @(posedge hclk) disable iff (reset)
    ahb_hreadyout || $past(ahb_hreadyout, 1) || $past(ahb_hreadyout, 2) || $past(ahb_hreadyout, 3) ||
    $past(ahb_hreadyout, 4) || $past(ahb_hreadyout, 5) || $past(ahb_hreadyout, 6) || $past(ahb_hreadyout, 7) ||
    $past(ahb_hreadyout, 8) || $past(ahb_hreadyout, 9) || $past(ahb_hreadyout, 10) || $past(ahb_hreadyout, 11) ||
    $past(ahb_hreadyout, 12) || $past(ahb_hreadyout, 13) || $past(ahb_hreadyout, 14) || $past(ahb_hreadyout, 15);
  endproperty
  /* verilator lint_on TICKCOUNT */

  property request_held_until_ack;
    @(posedge hclk) disable iff (reset)
    count_request && !count_ack_seen |=> count_request && $stable(count_write_data) && $stable(count_port) && $stable(count_tx) && $stable(count_write);
  endproperty

  property config_held_until_ack;
    @(posedge hclk) disable iff (reset)
    config_request && !config_ack_seen |=> config_request && $stable(send_weight) && $stable(send_shift);
  endproperty

  assert property (error_has_two_cycles);
  assert property (error_second_after_first);
  assert property (ready_in_reset);
  assert property (ready_after_reset);
  assert property (wait_ends);
  assert property (request_held_until_ack);
  assert property (config_held_until_ack);

endmodule
