// AHB slave, rclk side
//
// This side holds the twelve flit counters and the rclk copy of CONFIG and
// WEIGHT that feeds the partitions. Each request from hclk is taken on the
// rising edge of its synchronized request, and its acknowledge follows the
// request one cycle later. A counter access taken while rclk is in reset is
// answered with an error and changes nothing, and the configuration copy is
// marked stale from reset until the next push arrives.
module scoter_ahb_rclk
  import scoter_pkg::*;
#(
  parameter logic [23:0] WEIGHT_RESET = 24'h111111,
  parameter logic [2:0] SHIFT_RESET = 3'd4
) (
  input  logic        rclk,
  input  logic        reset_in,
  input  logic [NUM_PORTS*3-1:0] rx_flits,
  input  logic [NUM_PORTS*3-1:0] tx_flits,

  input  logic        count_request,
  input  logic        count_write,
  input  logic        count_tx,
  input  logic [2:0]  count_port,
  input  logic [31:0] count_write_data,
  output logic        count_ack,
  output logic [31:0] count_read_data,
  output logic        count_error,

  input  logic        config_request,
  input  logic [23:0] send_weight,
  input  logic [2:0]  send_shift,
  output logic        config_ack,
  output logic        config_stale,

  output logic        rclk_reset,
  output logic [23:0] cfg_weight,
  output logic [2:0]  cfg_shift
);

  logic reset;
  logic [NUM_PORTS*3-1:0] rx_added;
  logic [NUM_PORTS*3-1:0] tx_added;
  logic [31:0] rx_count [NUM_PORTS];
  logic [31:0] tx_count [NUM_PORTS];
  logic [31:0] count_selected;

  logic count_seen;
  logic count_take;
  logic count_load;
  logic config_seen;
  logic config_take;

  // Local reset stage
  always_ff @(posedge rclk) begin
    reset <= reset_in;
  end

  assign rclk_reset = reset;

  // The request synchronizers and acknowledges carry no reset. They must keep
  // answering through an rclk reset, so that a counter access then ends in
  // ERROR and never waits for the reset to end. Each acknowledge follows its
  // request, so they settle within three cycles of any start state.
  scoter_sync u_count_request_sync (
    .clk(rclk),
    .reset(1'b0),
    .d(count_request),
    .q(count_seen)
  );

  scoter_sync u_config_request_sync (
    .clk(rclk),
    .reset(1'b0),
    .d(config_request),
    .q(config_seen)
  );

  always_ff @(posedge rclk) begin
    count_ack <= count_seen;
    config_ack <= config_seen;
  end

  assign count_take = count_seen && !count_ack;
  assign config_take = config_seen && !config_ack;
  assign count_load = count_take && count_write;

  // Flit counts from the partitions
  always_ff @(posedge rclk) begin
    if (reset) begin
      rx_added <= '0;
      tx_added <= '0;
    end else begin
      rx_added <= rx_flits;
      tx_added <= tx_flits;
    end
  end

  // Flit counters
  always_ff @(posedge rclk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (reset) begin
        rx_count[port] <= '0;
        tx_count[port] <= '0;
      end else begin
        if (count_load && !count_tx && count_port == 3'(port)) begin
          rx_count[port] <= count_write_data;
        end else begin
          rx_count[port] <= rx_count[port] + 32'(rx_added[3*port +: 3]);
        end
        if (count_load && count_tx && count_port == 3'(port)) begin
          tx_count[port] <= count_write_data;
        end else begin
          tx_count[port] <= tx_count[port] + 32'(tx_added[3*port +: 3]);
        end
      end
    end
  end

  // Counter answer
  always_comb begin
    count_selected = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (count_port == 3'(port)) begin
        count_selected = count_tx ? tx_count[port] : rx_count[port];
      end
    end
  end

  // Held while the acknowledge is up, so it has no reset either.
  always_ff @(posedge rclk) begin
    if (count_take) begin
      count_read_data <= count_selected;
      count_error <= reset;
    end
  end

  // Configuration copy
  always_ff @(posedge rclk) begin
    if (reset) begin
      cfg_weight <= WEIGHT_RESET;
      cfg_shift <= SHIFT_RESET;
      config_stale <= 1'b1;
    end else if (config_take) begin
      cfg_weight <= send_weight;
      cfg_shift <= send_shift;
      config_stale <= 1'b0;
    end
  end

  // Handshake checks
  property answer_held;
    @(posedge rclk)
    count_ack && $past(count_ack) |-> $stable(count_read_data) && $stable(count_error);
  endproperty

  property counter_write_wins;
    @(posedge rclk)
    count_load && !count_tx && !reset |=> rx_count[$past(count_port)] == $past(count_write_data);
  endproperty

  assert property (answer_held);
  assert property (counter_write_wins);

endmodule
