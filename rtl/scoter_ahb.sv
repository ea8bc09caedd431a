// AHB-Lite slave with its crossing to rclk
module scoter_ahb
  import scoter_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        rclk,
  input  logic        reset_in,
  input  logic [NUM_PORTS*3-1:0] rx_flits,
  input  logic [NUM_PORTS*3-1:0] tx_flits,
  output logic [23:0] cfg_weight,
  output logic [2:0]  cfg_shift
);

  localparam logic [23:0] WEIGHT_RESET = 24'h111111;
  localparam logic [2:0] SHIFT_RESET = 3'd4;

  logic        count_request;
  logic        count_write;
  logic        count_tx;
  logic [2:0]  count_port;
  logic [31:0] count_write_data;
  logic        count_ack;
  logic [31:0] count_read_data;
  logic        count_error;
  logic        config_request;
  logic [23:0] send_weight;
  logic [2:0]  send_shift;
  logic        config_ack;
  logic        config_stale;
  logic        rclk_reset;

  scoter_ahb_hclk #(
    .WEIGHT_RESET(WEIGHT_RESET),
    .SHIFT_RESET(SHIFT_RESET)
  ) u_hclk (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .count_request(count_request),
    .count_write(count_write),
    .count_tx(count_tx),
    .count_port(count_port),
    .count_write_data(count_write_data),
    .count_ack(count_ack),
    .count_read_data(count_read_data),
    .count_error(count_error),
    .config_request(config_request),
    .send_weight(send_weight),
    .send_shift(send_shift),
    .config_ack(config_ack),
    .config_stale(config_stale),
    .rclk_reset(rclk_reset)
  );

  scoter_ahb_rclk #(
    .WEIGHT_RESET(WEIGHT_RESET),
    .SHIFT_RESET(SHIFT_RESET)
  ) u_rclk (
    .rclk(rclk),
    .reset_in(reset_in),
    .rx_flits(rx_flits),
    .tx_flits(tx_flits),
    .count_request(count_request),
    .count_write(count_write),
    .count_tx(count_tx),
    .count_port(count_port),
    .count_write_data(count_write_data),
    .count_ack(count_ack),
    .count_read_data(count_read_data),
    .count_error(count_error),
    .config_request(config_request),
    .send_weight(send_weight),
    .send_shift(send_shift),
    .config_ack(config_ack),
    .config_stale(config_stale),
    .rclk_reset(rclk_reset),
    .cfg_weight(cfg_weight),
    .cfg_shift(cfg_shift)
  );

endmodule
