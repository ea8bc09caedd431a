// Input unit of one port
//
// Every arriving flit gets the next sequence number s of its VC and is
// written to bank s mod 4 at row v*R + s/4, through the bank's write queue
// when the bank is busy. Each VC copies its oldest flits into a head window
// in sequence order, straight from the receive register when it has nothing
// stored (bypass), else by refill reads from the banks or their queues, and
// the lanes read only from the windows. A flit keeps its bank row until it is
// read onto a lane, and its credit is then owed upstream.
module scoter_input_unit
  import scoter_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  input  logic [NUM_SUBCHANNELS-1:0]                  link_in_valid,
  input  logic [NUM_SUBCHANNELS*VC_BITS-1:0]          link_in_vc,
  input  logic [NUM_SUBCHANNELS-1:0]                  link_in_tail,
  input  logic [NUM_SUBCHANNELS*FLIT_BITS-1:0]        link_in_data,
  output logic [NUM_SUBCHANNELS-1:0]                  link_in_credit,
  output logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0]     link_in_credit_vc,

  input  logic [NUM_VCS-1:0][GRANT_BITS-1:0]          grant_count,
  output logic [NUM_VCS-1:0][2:0]                     win_add,
  output logic [NUM_VCS-1:0][2:0]                     sent,

  output logic [NUM_VCS-1:0][2:0]                     arrive_count,
  output logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]     arrive_tail,
  input  logic [NUM_VCS-1:0][5:0]                     scan_seq,
  output logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0]     scan_tail,
  output logic [NUM_VCS-1:0]                          head_dest_valid,
  output logic [NUM_VCS-1:0][6:0]                     head_dest,
  input  logic [NUM_VCS-1:0][5:0]                     next_head_offset,
  output logic [NUM_VCS-1:0]                          next_dest_valid,
  output logic [NUM_VCS-1:0][6:0]                     next_dest,
  input  logic [NUM_VCS-1:0][5:0]                     after_head_offset,
  output logic [NUM_VCS-1:0]                          after_dest_valid,
  output logic [NUM_VCS-1:0][6:0]                     after_dest,

  output logic [NUM_SUBCHANNELS-1:0]                  lane_valid,
  output logic [NUM_SUBCHANNELS-1:0][VC_BITS-1:0]     lane_vc,
  output logic [NUM_SUBCHANNELS-1:0]                  lane_tail,
  output logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0]   lane_data,

  output logic [2:0]                                  rx_flits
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
  localparam int COUNT_MAX_BITS = 6;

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

  function automatic logic [SEQ_BITS-1:0] seq_distance(input logic [SEQ_BITS-1:0] later, input logic [SEQ_BITS-1:0] earlier);
    if (later >= earlier) begin
      return later - earlier;
    end
    return later + SEQ_BITS'(CREDITS_PER_VC) - earlier;
  endfunction

  function automatic logic [3:0] window_seq_add(input logic [3:0] seq, input logic [2:0] amount);
    logic [4:0] sum;
    sum = 5'(seq) + 5'(amount);
    if (sum >= 5'(2 * WINDOW_DEPTH)) begin
      sum = sum - 5'(2 * WINDOW_DEPTH);
    end
    return sum[3:0];
  endfunction

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] amount);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(amount);
    if (sum >= 4'(WINDOW_DEPTH)) begin
      sum = sum - 4'(WINDOW_DEPTH);
    end
    return sum[2:0];
  endfunction

  function automatic logic [5:0] bank_row(input int vc, input logic [SEQ_BITS-3:0] row);
    return 6'(vc * ROWS_PER_VC) + 6'(row);
  endfunction

  function automatic logic [SEQ_BITS-3:0] next_row(input logic [SEQ_BITS-3:0] row);
    return (row == (SEQ_BITS-2)'(ROWS_PER_VC - 1)) ? '0 : row + 1'b1;
  endfunction

  // receive register
  //
  // The VC of each flit and its rank among the flits of its VC in the same
  // cycle are decoded ahead of the register, to take them off the paths from
  // the receive register to the queues and the request.
  logic [NUM_SUBCHANNELS-1:0][NUM_VCS-1:0] link_hot;
  logic [NUM_SUBCHANNELS-1:0][1:0] link_rank;
  logic [NUM_SUBCHANNELS-1:0][NUM_VCS-1:0] rx_hot;
  logic [NUM_SUBCHANNELS-1:0][1:0] rx_rank;
  logic [NUM_SUBCHANNELS-1:0] rx_tail;
  logic [NUM_SUBCHANNELS-1:0][FLIT_BITS-1:0] rx_data;
  logic [NUM_SUBCHANNELS-1:0] rx_live;

  always_comb begin
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        link_hot[k][v] = link_in_valid[k] && (link_in_vc[VC_BITS*k +: VC_BITS] == VC_BITS'(v));
      end
    end
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      link_rank[k] = '0;
      for (int j = 0; j < k; j++) begin
        link_rank[k] = link_rank[k] + 2'(link_in_valid[j] && (link_in_vc[VC_BITS*j +: VC_BITS] == link_in_vc[VC_BITS*k +: VC_BITS]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_hot <= '0;
      rx_rank <= '0;
    end else begin
      rx_hot <= link_hot;
      rx_rank <= link_rank;
    end
  end

  for (genvar k = 0; k < NUM_SUBCHANNELS; k++) begin : g_receive
    logic receive_clk;
    logic tail;
    logic [FLIT_BITS-1:0] data;

    scoter_clock_gate u_gate (
      .clk(clk),
      .enable(link_in_valid[k]),
      .scan_en(scan_en),
      .gated_clk(receive_clk)
    );

    always_ff @(posedge receive_clk) begin
      tail <= link_in_tail[k];
      data <= link_in_data[FLIT_BITS*k +: FLIT_BITS];
    end

    assign rx_tail[k] = tail;
    assign rx_data[k] = data;
    assign rx_live[k] = (rx_hot[k] != '0);
  end

  // flits per VC, lower sub-channel first
  logic [NUM_VCS-1:0][NUM_SUBCHANNELS-1:0][NUM_SUBCHANNELS-1:0] rank_hot;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      arrive_count[v] = '0;
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        arrive_count[v] = arrive_count[v] + 3'(rx_hot[k][v]);
      end
      for (int m = 0; m < NUM_SUBCHANNELS; m++) begin
        arrive_tail[v][m] = 1'b0;
        for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
          rank_hot[v][m][k] = rx_hot[k][v] && (rx_rank[k] == 2'(m));
          arrive_tail[v][m] = arrive_tail[v][m] | (rank_hot[v][m][k] & rx_tail[k]);
        end
      end
    end
  end

  // per-VC state
  logic [NUM_VCS-1:0][SEQ_BITS-1:0] arrive_seq;
  logic [NUM_VCS-1:0][SEQ_BITS-1:0] fetch_seq;
  logic [NUM_VCS-1:0][COUNT_MAX_BITS-1:0] unfetched;
  logic [NUM_VCS-1:0][2:0] allocated;
  logic [NUM_VCS-1:0][2:0] head_slot;
  logic [NUM_VCS-1:0][3:0] fill_seq;
  logic [NUM_VCS-1:0][2:0] land_count;
  logic [NUM_VCS-1:0][3:0] land_seq;

  // sequence number and bank row of each flit
  logic [NUM_SUBCHANNELS-1:0][SEQ_BITS-1:0] rx_seq;
  logic [NUM_SUBCHANNELS-1:0][5:0] rx_row;

  always_comb begin
    for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
      logic [SEQ_BITS-1:0] base;
      base = '0;
      rx_row[k] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        base = base | ({SEQ_BITS{rx_hot[k][v]}} & arrive_seq[v]);
      end
      rx_seq[k] = seq_add(base, 3'(rx_rank[k]));
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rx_hot[k][v]) begin
          rx_row[k] = rx_row[k] | bank_row(v, rx_seq[k][SEQ_BITS-1:2]);
        end
      end
    end
  end

  // tail bits of all stored flits, by VC and sequence number
  logic [NUM_VCS-1:0][CREDITS_PER_VC-1:0] tail_bits;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_tail
    logic [CREDITS_PER_VC-1:0] first;
    logic [CREDITS_PER_VC-1:0] write;
    logic [CREDITS_PER_VC-1:0] value;

    always_comb begin
      for (int s = 0; s < CREDITS_PER_VC; s++) begin
        first[s] = (arrive_seq[v] == SEQ_BITS'(s));
      end
    end

    always_comb begin
      for (int s = 0; s < CREDITS_PER_VC; s++) begin
        write[s] = 1'b0;
        value[s] = 1'b0;
        for (int m = 0; m < NUM_SUBCHANNELS; m++) begin
          if (first[(s - m + CREDITS_PER_VC) % CREDITS_PER_VC] && 3'(m) < arrive_count[v]) begin
            write[s] = 1'b1;
            value[s] = arrive_tail[v][m];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < CREDITS_PER_VC; s++) begin
        if (write[s]) begin
          tail_bits[v][s] <= value[s];
        end
      end
    end
  end

  // write queues and banks
  logic [NUM_BANKS-1:0][NUM_SUBCHANNELS-1:0] direct;
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] direct_data;
  logic [NUM_BANKS-1:0] direct_tail;
  logic [NUM_BANKS-1:0][NUM_VCS-1:0][5:0] lookup_row;
  logic [NUM_BANKS-1:0][NUM_VCS-1:0] lookup_hit;
  logic [NUM_BANKS-1:0][NUM_VCS-1:0][WRITE_QUEUE_DEPTH-1:0] lookup_entry;
  logic [NUM_BANKS-1:0] queue_read;
  logic [NUM_BANKS-1:0][WRITE_QUEUE_DEPTH-1:0] queue_read_entry;
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] queue_read_data;
  logic [NUM_BANKS-1:0] bank_read;
  logic [NUM_BANKS-1:0][5:0] bank_read_row;
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] bank_read_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_SUBCHANNELS-1:0] incoming;
    logic write_enable;
    logic [5:0] write_row;
    logic [FLIT_BITS-1:0] write_data;

    always_comb begin
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        incoming[k] = rx_live[k] && (rx_seq[k][1:0] == 2'(b));
      end
    end

    scoter_write_queue u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .incoming(incoming),
      .incoming_row(rx_row),
      .incoming_data(rx_data),
      .direct(direct[b]),
      .direct_data(direct_data[b]),
      .write_enable(write_enable),
      .write_row(write_row),
      .write_data(write_data),
      .lookup_row(lookup_row[b]),
      .lookup_hit(lookup_hit[b]),
      .lookup_entry(lookup_entry[b]),
      .read_enable(queue_read[b]),
      .read_entry(queue_read_entry[b]),
      .read_data(queue_read_data[b])
    );

    scoter_bank u_bank (
      .clk(clk),
      .read_enable(bank_read[b]),
      .read_row(bank_read_row[b]),
      .read_data(bank_read_data[b]),
      .write_enable(write_enable),
      .write_row(write_row),
      .write_data(write_data)
    );

    assign direct_tail[b] = ((direct[b] & rx_tail) != '0);
  end

  // bypass of flits that are written straight to their banks
  //
  // A bank's window column carries either its refill read or its direct
  // write in one cycle, so a flit bypasses only while its bank has no refill
  // landing.
  logic [NUM_BANKS-1:0] read_landing;
  logic [NUM_SUBCHANNELS-1:0] rx_bypassable;
  logic [NUM_VCS-1:0][2:0] bypass_count;

  always_comb begin
    rx_bypassable = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rx_bypassable = rx_bypassable | (direct[b] & {NUM_SUBCHANNELS{!read_landing[b]}});
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      logic open;
      open = (unfetched[v] == '0) && (land_count[v] == '0);
      bypass_count[v] = '0;
      for (int m = 0; m < NUM_SUBCHANNELS; m++) begin
        open = open && ((rank_hot[v][m] & rx_bypassable) != '0) && (3'(m) < 3'(3'(WINDOW_DEPTH) - allocated[v]));
        bypass_count[v] = bypass_count[v] + 3'(open);
      end
    end
  end

  // refill requests
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] refill_request;
  logic [NUM_VCS-1:0][1:0] fetch_bank;
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] refill_winner;
  logic [NUM_VCS-1:0][NUM_BANKS-1:0] refill_used;
  logic [NUM_VCS-1:0][2:0] refill_count;
  logic [NUM_VCS-1:0][NUM_BANKS-1:0][SEQ_BITS-3:0] refill_row;

  // The grant arrives late in the cycle, so it is only compared against
  // thresholds formed from registered state.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      fetch_bank[v] = fetch_seq[v][1:0];
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] offset;
        logic stored;
        logic [3:0] need;
        logic room;
        offset = 2'(b) - fetch_bank[v];
        stored = (COUNT_MAX_BITS'(offset) < unfetched[v]);
        need = 4'(offset) + 4'(allocated[v]);
        room = (need < 4'(WINDOW_DEPTH)) || (grant_count[v] > 3'(need - 4'(WINDOW_DEPTH)));
        refill_request[v][b] = stored && room;
        refill_row[v][b] = (2'(b) >= fetch_bank[v]) ? fetch_seq[v][SEQ_BITS-1:2] : next_row(fetch_seq[v][SEQ_BITS-1:2]);
        lookup_row[b][v] = bank_row(v, refill_row[v][b]);
      end
    end
  end

  scoter_refill_arbiter u_refill_arbiter (
    .clk(clk),
    .reset(reset),
    .request(refill_request),
    .first_bank(fetch_bank),
    .winner(refill_winner),
    .used(refill_used),
    .run(refill_count)
  );

  // bank and queue reads
  logic [NUM_BANKS-1:0] read_from_queue;
  logic [NUM_BANKS-1:0] read_tail;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
    logic reading;
    logic from_queue;
    logic from_bank;
    logic [WRITE_QUEUE_DEPTH-1:0] entry;
    logic [5:0] row;
    logic tail;

    always_comb begin
      reading = 1'b0;
      from_queue = 1'b0;
      from_bank = 1'b0;
      entry = '0;
      row = '0;
      tail = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        reading = reading | refill_used[v][b];
        from_queue = from_queue | (refill_used[v][b] & lookup_hit[b][v]);
        from_bank = from_bank | (refill_used[v][b] & !lookup_hit[b][v]);
        entry = entry | ({WRITE_QUEUE_DEPTH{refill_used[v][b]}} & lookup_entry[b][v]);
        row = row | ({6{refill_winner[v][b]}} & lookup_row[b][v]);
        tail = tail | (refill_used[v][b] & tail_bits[v][{refill_row[v][b], 2'(b)}]);
      end
    end

    assign queue_read[b] = from_queue;
    assign queue_read_entry[b] = entry;
    assign bank_read[b] = from_bank;
    assign bank_read_row[b] = row;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_landing[b] <= 1'b0;
      end else begin
        read_landing[b] <= reading;
      end
    end

    always_ff @(posedge clk) begin
      read_from_queue[b] <= from_queue;
      read_tail[b] <= tail;
    end
  end

  // per-VC updates
  //
  // Refill counts depend on the grant, so every count that follows them is
  // formed for each possible advance first and selected last.
  logic [NUM_VCS-1:0][2:0] advance;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc_state
    logic [COUNT_MAX_BITS-1:0] unfetched_arrived;
    logic [SEQ_BITS-1:0] fetch_seq_next;
    logic [3:0] fill_seq_next;
    logic [COUNT_MAX_BITS-1:0] unfetched_next;
    logic [2:0] allocated_added;

    // A refill run starts at the fetch bank, so the run is at least n long
    // exactly when the bank n-1 places after it is used.
    logic [NUM_SUBCHANNELS-1:0] refill_level;
    logic [NUM_SUBCHANNELS-1:0] bypass_level;
    logic [NUM_SUBCHANNELS-1:0] advance_level;

    always_comb begin
      for (int n = 0; n < NUM_SUBCHANNELS; n++) begin
        refill_level[n] = refill_used[v][2'(fetch_bank[v] + 2'(n))];
        bypass_level[n] = (bypass_count[v] > 3'(n));
      end
    end

    assign advance_level = (unfetched[v] == '0) ? bypass_level : refill_level;
    assign advance[v] = (unfetched[v] == '0) ? bypass_count[v] : refill_count[v];
    assign unfetched_arrived = unfetched[v] + COUNT_MAX_BITS'(arrive_count[v]);

    always_comb begin
      fetch_seq_next = fetch_seq[v];
      fill_seq_next = fill_seq[v];
      unfetched_next = unfetched_arrived;
      allocated_added = allocated[v];
      for (int n = 1; n <= NUM_SUBCHANNELS; n++) begin
        if (advance_level[n-1] && (n == NUM_SUBCHANNELS || !advance_level[n])) begin
          fetch_seq_next = seq_add(fetch_seq[v], 3'(n));
          fill_seq_next = window_seq_add(fill_seq[v], 3'(n));
          unfetched_next = unfetched_arrived - COUNT_MAX_BITS'(n);
          allocated_added = allocated[v] + 3'(n);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        arrive_seq[v] <= '0;
        fetch_seq[v] <= '0;
        unfetched[v] <= '0;
        allocated[v] <= '0;
        head_slot[v] <= '0;
        fill_seq[v] <= '0;
        land_count[v] <= '0;
        land_seq[v] <= '0;
        win_add[v] <= '0;
        sent[v] <= '0;
      end else begin
        arrive_seq[v] <= seq_add(arrive_seq[v], arrive_count[v]);
        fetch_seq[v] <= fetch_seq_next;
        unfetched[v] <= unfetched_next;
        allocated[v] <= allocated_added - grant_count[v];
        head_slot[v] <= slot_add(head_slot[v], grant_count[v]);
        fill_seq[v] <= fill_seq_next;
        land_count[v] <= refill_count[v];
        land_seq[v] <= fill_seq[v];
        win_add[v] <= advance[v];
        sent[v] <= grant_count[v];
      end
    end
  end

  // head windows
  logic [NUM_VCS-1:0][WINDOW_DEPTH-1:0][FLIT_BITS-1:0] slot_data;
  logic [NUM_VCS-1:0][WINDOW_DEPTH-1:0] slot_tail;
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] column_data;
  logic [NUM_BANKS-1:0] column_tail;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_column
    always_comb begin
      if (!read_landing[b]) begin
        column_data[b] = direct_data[b];
        column_tail[b] = direct_tail[b];
      end else if (read_from_queue[b]) begin
        column_data[b] = queue_read_data[b];
        column_tail[b] = read_tail[b];
      end else begin
        column_data[b] = bank_read_data[b];
        column_tail[b] = read_tail[b];
      end
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_window
    logic landing;
    logic [3:0] write_base;
    logic [2:0] write_count;

    assign landing = (land_count[v] != '0);
    assign write_base = landing ? land_seq[v] : fill_seq[v];
    assign write_count = landing ? land_count[v] : bypass_count[v];

    scoter_head_window u_window (
      .clk(clk),
      .scan_en(scan_en),
      .write_base(write_base),
      .write_count(write_count),
      .column_data(column_data),
      .column_tail(column_tail),
      .slot_data(slot_data[v]),
      .slot_tail(slot_tail[v])
    );
  end

  // oldest flit after this cycle's lane reads, and the heads of the next
  // packet and of the one after it, for the routes
  //
  // A head counts from the edge at which it lands in the window, so a head
  // that a refill read lands at the coming edge is taken from its bank
  // column, as is one that bypasses from the receive register.
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_head_dest
    logic [2:0] present;
    logic [2:0] next_head;
    logic [6:0] landing_dest;
    logic [6:0] bypass_dest;
    logic [1:0][5:0] lookup_offset;
    logic [1:0] lookup_valid;
    logic [1:0][6:0] lookup_dest;

    assign present = allocated[v] - land_count[v];
    assign next_head = slot_add(head_slot[v], grant_count[v]);
    assign landing_dest = column_data[land_seq[v][1:0]][6:0];

    always_comb begin
      bypass_dest = '0;
      for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
        bypass_dest = bypass_dest | ({7{rank_hot[v][0][k]}} & rx_data[k][6:0]);
      end
    end

    // Grants take only flits that are present, so with none left the oldest
    // flit is the first that lands.
    always_comb begin
      if (present > grant_count[v]) begin
        head_dest_valid[v] = 1'b1;
        head_dest[v] = slot_data[v][next_head][6:0];
      end else if (land_count[v] != '0) begin
        head_dest_valid[v] = 1'b1;
        head_dest[v] = landing_dest;
      end else if (bypass_count[v] != '0) begin
        head_dest_valid[v] = 1'b1;
        head_dest[v] = bypass_dest;
      end else begin
        head_dest_valid[v] = 1'b0;
        head_dest[v] = '0;
      end
    end

    // The later heads do not move with this cycle's lane reads, which take
    // only flits of the current packet, so their slots need no grant.
    assign lookup_offset[0] = next_head_offset[v];
    assign lookup_offset[1] = after_head_offset[v];

    for (genvar i = 0; i < 2; i++) begin : g_lookup
      logic [5:0] rank;
      logic [2:0] slot;
      logic [1:0] column;
      logic [6:0] rank_bypass_dest;

      assign rank = lookup_offset[i] - 6'(present);
      assign slot = slot_add(head_slot[v], lookup_offset[i][2:0]);
      assign column = land_seq[v][1:0] + rank[1:0];

      always_comb begin
        rank_bypass_dest = '0;
        for (int k = 0; k < NUM_SUBCHANNELS; k++) begin
          rank_bypass_dest = rank_bypass_dest | ({7{rank_hot[v][rank[1:0]][k]}} & rx_data[k][6:0]);
        end
      end

      always_comb begin
        if (lookup_offset[i] < 6'(present)) begin
          lookup_valid[i] = 1'b1;
          lookup_dest[i] = slot_data[v][slot][6:0];
        end else if (rank < 6'(land_count[v])) begin
          lookup_valid[i] = 1'b1;
          lookup_dest[i] = column_data[column][6:0];
        end else if (rank < 6'(bypass_count[v])) begin
          lookup_valid[i] = 1'b1;
          lookup_dest[i] = rank_bypass_dest;
        end else begin
          lookup_valid[i] = 1'b0;
          lookup_dest[i] = '0;
        end
      end
    end

    assign next_dest_valid[v] = lookup_valid[0];
    assign next_dest[v] = lookup_dest[0];
    assign after_dest_valid[v] = lookup_valid[1];
    assign after_dest[v] = lookup_dest[1];

    grant_within_window: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) grant_count[v] <= present);
    window_within_depth: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) allocated[v] <= 3'(WINDOW_DEPTH));
    stored_within_credits: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) unfetched[v] <= COUNT_MAX_BITS'(CREDITS_PER_VC));
    fill_follows_head: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) slot_add(head_slot[v], allocated[v]) == ((fill_seq[v] >= 4'(WINDOW_DEPTH)) ? 3'(fill_seq[v] - 4'(WINDOW_DEPTH)) : fill_seq[v][2:0]));
    fetch_follows_arrival: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) seq_distance(arrive_seq[v], fetch_seq[v]) == ((unfetched[v] == COUNT_MAX_BITS'(CREDITS_PER_VC)) ? '0 : unfetched[v]));
    bypass_or_refill: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) bypass_count[v] == '0 || refill_count[v] == '0);
  end

  // tail bits at the request unit's scan position
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_scan
    logic [NUM_BANKS-1:0] bank_tail;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [SEQ_BITS-3:0] row;
        row = (2'(b) >= scan_seq[v][1:0]) ? scan_seq[v][SEQ_BITS-1:2] : next_row(scan_seq[v][SEQ_BITS-1:2]);
        bank_tail[b] = tail_bits[v][{row, 2'(b)}];
      end
      for (int i = 0; i < NUM_SUBCHANNELS; i++) begin
        scan_tail[v][i] = bank_tail[2'(scan_seq[v][1:0] + 2'(i))];
      end
    end
  end

  // lanes
  scoter_lane_select u_lanes (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .grant_count(grant_count),
    .head_slot(head_slot),
    .slot_data(slot_data),
    .slot_tail(slot_tail),
    .lane_valid(lane_valid),
    .lane_vc(lane_vc),
    .lane_tail(lane_tail),
    .lane_data(lane_data)
  );

  // credits upstream
  scoter_credit_return u_credit_return (
    .clk(clk),
    .reset(reset),
    .sent(sent),
    .credit_valid(link_in_credit),
    .credit_vc(link_in_credit_vc)
  );

  // received flits for the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_flits <= '0;
    end else begin
      rx_flits <= 3'(rx_live[0]) + 3'(rx_live[1]) + 3'(rx_live[2]) + 3'(rx_live[3]);
    end
  end

endmodule
