// Dimension-order route of a head flit, x first
module scoter_route
  import scoter_pkg::*;
(
  input  logic [2:0]            tile_x,
  input  logic [2:0]            tile_y,
  input  logic [6:0]            dest,
  output logic [ROUTE_BITS-1:0] route
);

  logic [2:0] dest_x;
  logic [2:0] dest_y;
  logic dest_llc;

  assign dest_x = dest[2:0];
  assign dest_y = dest[5:3];
  assign dest_llc = dest[6];

  always_comb begin
    if (dest_x > tile_x) begin
      route = ROUTE_EAST;
    end else if (dest_x < tile_x) begin
      route = ROUTE_WEST;
    end else if (dest_y > tile_y) begin
      route = ROUTE_NORTH;
    end else if (dest_y < tile_y) begin
      route = ROUTE_SOUTH;
    end else if (dest_llc) begin
      route = ROUTE_LLC;
    end else begin
      route = ROUTE_CORE;
    end
  end

endmodule
