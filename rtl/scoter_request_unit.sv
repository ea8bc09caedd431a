// Request unit of one port
//
// For each VC we count the flits of the current packet, up to its tail, and
// of the packet after it, scanning the tail bits of stored flits and of the
// receive register up to four flits a cycle. Each packet is shown to the
// allocator once its head flit is in the window, where its route is computed,
// and the next packet only while the current packet's tail is shown. The rank
// key comes from registered counts only.
module scoter_request_unit
  import scoter_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,

  input  logic [2:0]                                 tile_x,
  input  logic [2:0]                                 tile_y,
  input  logic [NUM_VCS*4-1:0]                       cfg_weight,
  input  logic [2:0]                                 cfg_shift,

  input  logic [NUM_VCS-1:0][GRANT_BITS-1:0]         grant_count,
  input  logic [NUM_VCS-1:0][2:0]                    sent,
  input  logic [NUM_VCS-1:0][2:0]                    arrive_count,
  input  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]    arrive_tail,
  output logic [NUM_VCS-1:0][5:0]                    scan_seq,
  input  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]    scan_tail,
  input  logic [NUM_VCS-1:0]                         head_dest_valid,
  input  logic [NUM_VCS-1:0][6:0]                    head_dest,
  output logic [NUM_VCS-1:0][5:0]                    next_head_offset,
  input  logic [NUM_VCS-1:0]                         next_dest_valid,
  input  logic [NUM_VCS-1:0][6:0]                    next_dest,

  output logic [NUM_VCS-1:0][COUNT_BITS-1:0]         req_count,
  output logic [NUM_VCS-1:0]                         req_tail,
  output logic [NUM_VCS-1:0][ROUTE_BITS-1:0]         req_route,
  output logic [NUM_VCS-1:0][KEY_BITS-1:0]           req_key,
  output logic [NUM_VCS-1:0][COUNT_BITS-1:0]         req_next_count,
  output logic [NUM_VCS-1:0]                         req_next_tail,
  output logic [NUM_VCS-1:0][ROUTE_BITS-1:0]         req_next_route
);

  // Checks start once reset has been seen, because a random start holds
  // unrelated values in every register until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SEQ_BITS = 6;
  localparam int FLITS_BITS = 6;
  localparam int AGE_BITS = 6;
  localparam int AVERAGE_BITS = 14;
  localparam int COUNT_LIMIT = (1 << COUNT_BITS) - 1;

  // Sequence numbers are {row, bank} with row 0 to ROWS_PER_VC-1.
  function automatic logic [SEQ_BITS-1:0] seq_add(input logic [SEQ_BITS-1:0] seq, input logic [2:0] amount);
    logic [2:0] bank;
    logic [SEQ_BITS-3:0] row;
    bank = 3'(seq[1:0]) + amount;
    row = seq[SEQ_BITS-1:2];
    if (bank[2]) begin
      row = (row == (SEQ_BITS-2)'(ROWS_PER_VC - 1)) ? '0 : row + 1'b1;
    end
    return {row, bank[1:0]};
  endfunction

  function automatic logic [3:0] leading_one(input logic [14:0] value);
    logic [3:0] position;
    position = '0;
    for (int i = 1; i < 15; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    logic [SEQ_BITS-1:0] unscanned;
    logic [FLITS_BITS-1:0] current_count;
    logic current_tail;
    logic [FLITS_BITS-1:0] next_count;
    logic next_tail;
    logic route_valid;
    logic [FLITS_BITS-1:0] waiting;
    logic [FLITS_BITS:0] counted;
    logic [AGE_BITS-1:0] age;
    logic [AVERAGE_BITS-1:0] sent_average;

    // scan up to four flits
    logic [2:0] scanned;
    logic [2:0] add_current;
    logic [2:0] add_next;
    logic found_current;
    logic found_next;

    always_comb begin
      logic [SEQ_BITS:0] available;
      logic in_current;
      logic in_next;
      logic tail;

      available = (SEQ_BITS+1)'(unscanned) + (SEQ_BITS+1)'(arrive_count[v]);
      in_current = !current_tail;
      in_next = current_tail && !next_tail;
      scanned = '0;
      add_current = '0;
      add_next = '0;
      found_current = 1'b0;
      found_next = 1'b0;
      for (int i = 0; i < NUM_SUBCHANNELS; i++) begin
        if ((SEQ_BITS+1)'(i) < (SEQ_BITS+1)'(unscanned)) begin
          tail = scan_tail[v][i];
        end else begin
          tail = arrive_tail[v][2'(3'(i) - 3'(unscanned))];
        end
        if ((SEQ_BITS+1)'(i) < available && (in_current || in_next)) begin
          scanned = scanned + 3'd1;
          if (in_current) begin
            add_current = add_current + 3'd1;
            if (tail) begin
              found_current = 1'b1;
              in_current = 1'b0;
              in_next = 1'b1;
            end
          end else begin
            add_next = add_next + 3'd1;
            if (tail) begin
              found_next = 1'b1;
              in_next = 1'b0;
            end
          end
        end
      end
    end

    // lane reads of this cycle
    logic done;
    logic [FLITS_BITS-1:0] current_count_next;
    logic current_tail_next;
    logic take_route;
    logic route_valid_next;
    logic [ROUTE_BITS-1:0] head_route;

    // The grant arrives late, so the count after the lane reads is formed
    // for every grant first, and the scanned flits are added last.
    logic [FLITS_BITS-1:0] current_left;
    logic [FLITS_BITS-1:0] next_added;

    assign next_added = next_count + FLITS_BITS'(add_next);
    assign done = current_tail && (FLITS_BITS'(grant_count[v]) == current_count);
    assign current_tail_next = done ? (next_tail || found_next) : (current_tail || found_current);

    always_comb begin
      current_left = current_count;
      for (int n = 1; n <= NUM_SUBCHANNELS; n++) begin
        if (grant_count[v] == GRANT_BITS'(n)) begin
          current_left = current_count - FLITS_BITS'(n);
        end
      end
    end

    assign current_count_next = done ? next_added : (current_left + FLITS_BITS'(add_current));

    assign take_route = done || !route_valid;
    assign route_valid_next = take_route ? head_dest_valid[v] : 1'b1;

    scoter_route u_route (
      .tile_x(tile_x),
      .tile_y(tile_y),
      .dest(head_dest[v]),
      .route(head_route)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        scan_seq[v] <= '0;
        unscanned <= '0;
        current_count <= '0;
        current_tail <= 1'b0;
        next_count <= '0;
        next_tail <= 1'b0;
        route_valid <= 1'b0;
        req_route[v] <= '0;
      end else begin
        scan_seq[v] <= seq_add(scan_seq[v], scanned);
        unscanned <= unscanned + SEQ_BITS'(arrive_count[v]) - SEQ_BITS'(scanned);
        current_count <= current_count_next;
        current_tail <= current_tail_next;
        next_count <= done ? '0 : next_added;
        next_tail <= done ? 1'b0 : (next_tail || found_next);
        route_valid <= route_valid_next;
        if (take_route && head_dest_valid[v]) begin
          req_route[v] <= head_route;
        end
      end
    end

    // request registers
    logic tail_shown;

    assign tail_shown = route_valid_next && current_tail_next && (current_count_next <= FLITS_BITS'(COUNT_LIMIT));

    always_ff @(posedge clk) begin
      if (reset) begin
        req_count[v] <= '0;
        req_tail[v] <= 1'b0;
      end else begin
        if (!route_valid_next) begin
          req_count[v] <= '0;
        end else if (current_count_next > FLITS_BITS'(COUNT_LIMIT)) begin
          req_count[v] <= COUNT_BITS'(COUNT_LIMIT);
        end else begin
          req_count[v] <= COUNT_BITS'(current_count_next);
        end
        req_tail[v] <= tail_shown;
      end
    end

    // next packet
    //
    // Its head follows the current packet's unread flits, and it is shown
    // only while the current tail is, with its head in the window or
    // bypassing into it. The packet after it is not scanned yet when the
    // current packet is done, so the fields are 0 in that cycle.
    logic next_shown;
    logic [ROUTE_BITS-1:0] next_route;

    assign next_head_offset[v] = current_count + FLITS_BITS'(add_current);
    assign next_shown = tail_shown && !done && next_dest_valid[v] && (next_added != '0);

    scoter_route u_next_route (
      .tile_x(tile_x),
      .tile_y(tile_y),
      .dest(next_dest[v]),
      .route(next_route)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        req_next_count[v] <= '0;
        req_next_tail[v] <= 1'b0;
        req_next_route[v] <= '0;
      end else begin
        if (!next_shown) begin
          req_next_count[v] <= '0;
        end else if (next_added > FLITS_BITS'(COUNT_LIMIT)) begin
          req_next_count[v] <= COUNT_BITS'(COUNT_LIMIT);
        end else begin
          req_next_count[v] <= COUNT_BITS'(next_added);
        end
        req_next_tail[v] <= next_shown && (next_tail || found_next) && (next_added <= FLITS_BITS'(COUNT_LIMIT));
        req_next_route[v] <= next_shown ? next_route : '0;
      end
    end

    // waiting flits, age and smoothed sent count
    always_ff @(posedge clk) begin
      if (reset) begin
        waiting <= '0;
        age <= '0;
        sent_average <= '0;
      end else begin
        waiting <= waiting + FLITS_BITS'(arrive_count[v]) - FLITS_BITS'(grant_count[v]);
        if (waiting == '0 || sent[v] != '0) begin
          age <= '0;
        end else if (age != '1) begin
          age <= age + 1'b1;
        end
        sent_average <= sent_average - (sent_average >> cfg_shift) + (AVERAGE_BITS'(sent[v]) << 4);
      end
    end

    // rank key
    //
    // The flits in the receive register are added to the waiting count here,
    // so that the key registered with a request already counts the flit that
    // the request shows for the first time.
    logic [FLITS_BITS-1:0] buffered;
    logic [3:0] weight;
    logic [9:0] demand;
    logic [14:0] served;
    logic [5:0] ratio_sum;
    logic [3:0] ratio;

    assign buffered = waiting + FLITS_BITS'(arrive_count[v]);
    assign weight = (cfg_weight[4*v +: 4] == '0) ? 4'd1 : cfg_weight[4*v +: 4];
    assign demand = 10'(weight) * 10'(buffered);
    assign served = 15'(sent_average >> cfg_shift) + 15'd1;
    assign ratio_sum = 6'(leading_one(15'(demand))) + 6'd7 - 6'(leading_one(served));

    always_comb begin
      if (buffered == '0) begin
        ratio = '0;
      end else if (ratio_sum[5]) begin
        ratio = '0;
      end else if (ratio_sum > 6'd15) begin
        ratio = 4'd15;
      end else begin
        ratio = ratio_sum[3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        req_key[v] <= '0;
      end else begin
        req_key[v] <= {ratio, age[AGE_BITS-1:AGE_BITS-4]};
      end
    end

    // checks
    //
    // The reset pipeline starts unknown in a four-state simulator, so the
    // checks are held off until reset is a known 0.
    grant_only_counted: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) FLITS_BITS'(grant_count[v]) <= current_count);
    grant_only_shown: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) route_valid || grant_count[v] == '0);
    waiting_within_credits: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) waiting <= FLITS_BITS'(CREDITS_PER_VC));
    assign counted = (FLITS_BITS+1)'(current_count) + (FLITS_BITS+1)'(next_count) + (FLITS_BITS+1)'(unscanned) + (FLITS_BITS+1)'(arrive_count[v]);

    counts_add_up: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) counted == (FLITS_BITS+1)'(buffered));
    next_only_with_tail: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) req_next_count[v] == '0 || req_tail[v]);
  end

endmodule
