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
  output logic [NUM_VCS-1:0][5:0]                    after_head_offset,
  input  logic [NUM_VCS-1:0]                         after_dest_valid,
  input  logic [NUM_VCS-1:0][6:0]                    after_dest,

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
    //
    // The scan covers the first packet whose tail is not yet found and the
    // packet after it. Once the current tail is found these are the next
    // packet and the one after it, whose flits count only if this cycle's
    // grant completes the current packet and so makes the next one current.
    logic [2:0] scanned;
    logic [2:0] scanned_after;
    logic [2:0] add_current;
    logic [2:0] add_next;
    logic [2:0] add_after;
    logic found_current;
    logic found_next;
    logic found_after;
    logic [2:0] add_first;
    logic [2:0] add_second;
    logic found_first;
    logic found_second;

    always_comb begin
      logic [SEQ_BITS:0] available;
      logic in_first;
      logic in_second;
      logic tail;

      available = (SEQ_BITS+1)'(unscanned) + (SEQ_BITS+1)'(arrive_count[v]);
      in_first = !current_tail || !next_tail;
      in_second = current_tail && next_tail;
      add_first = '0;
      add_second = '0;
      found_first = 1'b0;
      found_second = 1'b0;
      for (int i = 0; i < NUM_SUBCHANNELS; i++) begin
        if ((SEQ_BITS+1)'(i) < (SEQ_BITS+1)'(unscanned)) begin
          tail = scan_tail[v][i];
        end else begin
          tail = arrive_tail[v][2'(3'(i) - 3'(unscanned))];
        end
        if ((SEQ_BITS+1)'(i) < available) begin
          if (in_first) begin
            add_first = add_first + 3'd1;
            if (tail) begin
              found_first = 1'b1;
              in_first = 1'b0;
              in_second = 1'b1;
            end
          end else if (in_second) begin
            add_second = add_second + 3'd1;
            if (tail) begin
              found_second = 1'b1;
              in_second = 1'b0;
            end
          end
        end
      end
    end

    assign add_current = current_tail ? '0 : add_first;
    assign add_next = current_tail ? add_first : add_second;
    assign add_after = current_tail ? add_second : '0;
    assign found_current = !current_tail && found_first;
    assign found_next = current_tail ? found_first : found_second;
    assign found_after = current_tail && found_second;
    assign scanned = current_tail ? add_first : (add_first + add_second);
    assign scanned_after = add_first + add_second;

    // lane reads of this cycle
    logic done;
    logic [FLITS_BITS-1:0] current_count_next;
    logic current_tail_next;
    logic [FLITS_BITS-1:0] next_count_next;
    logic next_tail_next;
    logic take_route;
    logic route_valid_next;
    logic [ROUTE_BITS-1:0] head_route;

    // The grant arrives late, so the count after the lane reads is formed
    // for every grant first, and the scanned flits are added last.
    logic [FLITS_BITS-1:0] current_left;
    logic [FLITS_BITS-1:0] next_added;
    logic [SEQ_BITS-1:0] scan_seq_kept;
    logic [SEQ_BITS-1:0] scan_seq_done;
    logic [SEQ_BITS-1:0] unscanned_kept;
    logic [SEQ_BITS-1:0] unscanned_done;

    assign next_added = next_count + FLITS_BITS'(add_next);
    assign done = current_tail && (FLITS_BITS'(grant_count[v]) == current_count);
    assign scan_seq_kept = seq_add(scan_seq[v], scanned);
    assign scan_seq_done = seq_add(scan_seq[v], scanned_after);
    assign unscanned_kept = unscanned + SEQ_BITS'(arrive_count[v]) - SEQ_BITS'(scanned);
    assign unscanned_done = unscanned + SEQ_BITS'(arrive_count[v]) - SEQ_BITS'(scanned_after);
    assign next_count_next = done ? FLITS_BITS'(add_after) : next_added;
    assign next_tail_next = done ? found_after : (next_tail || found_next);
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
        scan_seq[v] <= done ? scan_seq_done : scan_seq_kept;
        unscanned <= done ? unscanned_done : unscanned_kept;
        current_count <= current_count_next;
        current_tail <= current_tail_next;
        next_count <= next_count_next;
        next_tail <= next_tail_next;
        route_valid <= route_valid_next;
        if (take_route && head_dest_valid[v]) begin
          req_route[v] <= head_route;
        end
      end
    end

    // request registers
    logic tail_shown;
    logic tail_shown_kept;
    logic tail_shown_done;
    logic [(1 << GRANT_BITS)-1:0] current_fits;

    // The tail is shown only below the count limit, which is checked for
    // every grant before the grant is known. Counts above four take nothing,
    // as for the lane reads.
    always_comb begin
      for (int n = 0; n < (1 << GRANT_BITS); n++) begin
        current_fits[n] = (current_count + FLITS_BITS'(add_current)) <= FLITS_BITS'(COUNT_LIMIT + ((n <= NUM_SUBCHANNELS) ? n : 0));
      end
    end

    assign tail_shown_kept = (route_valid || head_dest_valid[v]) && (current_tail || found_current) && current_fits[grant_count[v]];
    assign tail_shown_done = head_dest_valid[v] && (next_tail || found_next) && (next_added <= FLITS_BITS'(COUNT_LIMIT));
    assign tail_shown = done ? tail_shown_done : tail_shown_kept;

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
    // bypassing into it. When the current packet is done, the packet after
    // the next one takes its place, with its head looked up past the next
    // packet's flits.
    logic next_shown;
    logic [ROUTE_BITS-1:0] next_route;
    logic [ROUTE_BITS-1:0] after_route;
    logic next_shown_kept;
    logic [COUNT_BITS-1:0] next_count_kept;
    logic next_tail_kept;
    logic next_shown_done;

    assign next_head_offset[v] = current_count + FLITS_BITS'(add_current);
    assign after_head_offset[v] = current_count + next_added;

    // fields if the current packet stays, and if it is done
    assign next_shown_kept = next_dest_valid[v] && (next_added != '0);
    assign next_count_kept = (next_added > FLITS_BITS'(COUNT_LIMIT)) ? COUNT_BITS'(COUNT_LIMIT) : COUNT_BITS'(next_added);
    assign next_tail_kept = (next_tail || found_next) && (next_added <= FLITS_BITS'(COUNT_LIMIT));
    assign next_shown_done = after_dest_valid[v] && (add_after != '0);
    assign next_shown = done ? (tail_shown_done && next_shown_done) : (tail_shown_kept && next_shown_kept);

    scoter_route u_next_route (
      .tile_x(tile_x),
      .tile_y(tile_y),
      .dest(next_dest[v]),
      .route(next_route)
    );

    scoter_route u_after_route (
      .tile_x(tile_x),
      .tile_y(tile_y),
      .dest(after_dest[v]),
      .route(after_route)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        req_next_count[v] <= '0;
        req_next_tail[v] <= 1'b0;
        req_next_route[v] <= '0;
      end else begin
        if (!next_shown) begin
          req_next_count[v] <= '0;
          req_next_route[v] <= '0;
        end else if (done) begin
          req_next_count[v] <= COUNT_BITS'(add_after);
          req_next_route[v] <= after_route;
        end else begin
          req_next_count[v] <= next_count_kept;
          req_next_route[v] <= next_route;
        end
        req_next_tail[v] <= next_shown && (done ? found_after : next_tail_kept);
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

    // A VC whose age has saturated ranks first, so that one with few flits
    // waiting is not starved by streams that keep a larger ratio. Ratio 15
    // is kept for it, so the key 0xFF means a saturated age.
    always_comb begin
      if (buffered == '0) begin
        ratio = '0;
      end else if (age == '1) begin
        ratio = 4'd15;
      end else if (ratio_sum[5]) begin
        ratio = '0;
      end else if (ratio_sum > 6'd14) begin
        ratio = 4'd14;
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
