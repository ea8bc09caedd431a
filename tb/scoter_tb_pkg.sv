// Link models and scoreboard of the scoter_rtr testbench
package scoter_tb_pkg;
  import scoter_pkg::*;

  localparam int Q = CREDITS_PER_VC;
  localparam int LANES = NUM_SUBCHANNELS;
  localparam int HISTORY = 256;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int CORE = 4;
  localparam int LLC = 5;

  // A flit as the bench tracks it: arrival is the rclk edge at which the
  // router samples it, packet_arrival that of its packet's head.
  typedef struct packed {
    logic [63:0] data;
    logic        tail;
    logic        head;
    logic [2:0]  route;
    logic [31:0] arrival;
    logic [31:0] packet_arrival;
  } flit_t;

  // one flit seen at an output, for the ranking checks
  typedef struct packed {
    logic [2:0]  source;
    logic [2:0]  vc;
    logic        head;
  } delivery_t;

  // The methods are called from the bench's falling-edge process, which
  // samples the router's outputs and drives its inputs. The arrays of queues
  // are dynamic because Verilator loses pushes to a fixed-size array of queues
  // in a class.
  class router_links;
    string run_name;
    int cycle;
    int error_count;
    logic [63:0] random_state;
    logic [63:0] payload_state;
    logic [2:0] tile_x;
    logic [2:0] tile_y;
    int router_ready;
    int partner_ready [NUM_PORTS];
    int partner_skew [NUM_PORTS];

    // upstream senders
    flit_t source_queue [][][$];
    int sender_credit [NUM_PORTS][NUM_VCS];
    int packet_start [NUM_PORTS][NUM_VCS];
    bit send_enable [NUM_PORTS];
    int inject_percent [NUM_PORTS];
    int lanes_per_cycle [NUM_PORTS];
    bit scatter [NUM_PORTS];
    logic [NUM_VCS-1:0] lockstep [NUM_PORTS];
    int send_pointer [NUM_PORTS];
    int first_credit_edge [NUM_PORTS];
    int first_send_edge [NUM_PORTS];
    int burst [][$];
    int burst_vc [NUM_PORTS];

    // downstream receivers
    int held_credits [NUM_PORTS][NUM_VCS];
    int credits_on_wire [NUM_PORTS][NUM_VCS];
    int return_due [][][$];
    bit withhold [NUM_PORTS][NUM_VCS];
    int credit_delay [NUM_PORTS];
    int credit_jitter [NUM_PORTS];
    int return_pointer [NUM_PORTS];

    // scoreboard, indexed by input, VC and output
    flit_t expected [][][][$];
    int outstanding;
    int packet_owner [NUM_PORTS][NUM_VCS];
    int delivered [NUM_PORTS][NUM_VCS];
    int first_head_source [NUM_PORTS][NUM_VCS];
    int packet_bound [NUM_PORTS][NUM_VCS];
    int rx_count [NUM_PORTS];
    int tx_count [NUM_PORTS];
    int full_cycles [NUM_PORTS][NUM_PORTS];
    bit trace_on;
    delivery_t trace [][$];
    int rx_history [NUM_PORTS][HISTORY];
    int tx_history [NUM_PORTS][HISTORY];
    longint flits_sent;
    longint flits_received;

    // measurements
    bit latency_record;
    int latency_max;
    int latency_min;
    bit window_open;
    longint window_flits;
    int rate_source;
    logic [NUM_VCS-1:0] rate_vcs;
    longint rate_flits;
    int watch_source;
    int watch_vc;
    int watch_wait;
    int watch_edge;

    // traffic generator
    bit generate_on [NUM_PORTS];
    logic [NUM_VCS-1:0] generate_vcs [NUM_PORTS];
    logic [NUM_PORTS-1:0] generate_outputs [NUM_PORTS];
    int generate_depth;
    int length_choices [$];
    int stream_target [NUM_PORTS][NUM_VCS];
    int stream_length [NUM_PORTS][NUM_VCS];

    function new(string name, int seed);
      run_name = name;
      cycle = 0;
      error_count = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      for (int i = 0; i < name.len(); i++)
        random_state = (random_state << 5) ^ (random_state >> 59) ^ 64'(name[i]);
      void'(random32());
      payload_state = random_state ^ 64'hD1B5_4A32_D192_ED03;
      tile_x = 3'd3;
      tile_y = 3'd4;
      flits_sent = 0;
      flits_received = 0;
      latency_record = 1'b0;
      latency_max = 0;
      latency_min = 1000000;
      window_open = 1'b0;
      window_flits = 0;
      rate_source = -1;
      rate_vcs = '0;
      rate_flits = 0;
      watch_source = -1;
      watch_vc = -1;
      watch_wait = -1;
      watch_edge = -1;
      generate_depth = 16;
      length_choices = '{4};
      source_queue = new[NUM_PORTS];
      return_due = new[NUM_PORTS];
      expected = new[NUM_PORTS];
      burst = new[NUM_PORTS];
      trace = new[NUM_PORTS];
      trace_on = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int o = 0; o < NUM_PORTS; o++)
          full_cycles[p][o] = 0;
        source_queue[p] = new[NUM_VCS];
        burst_vc[p] = 0;
        return_due[p] = new[NUM_VCS];
        expected[p] = new[NUM_VCS];
        for (int v = 0; v < NUM_VCS; v++)
          expected[p][v] = new[NUM_PORTS];
        partner_skew[p] = 0;
        send_enable[p] = 1'b1;
        inject_percent[p] = 100;
        lanes_per_cycle[p] = LANES;
        scatter[p] = 1'b0;
        lockstep[p] = '0;
        send_pointer[p] = 0;
        credit_delay[p] = 3;
        credit_jitter[p] = 0;
        return_pointer[p] = 0;
        generate_on[p] = 1'b0;
        generate_vcs[p] = '1;
        generate_outputs[p] = '1;
        for (int v = 0; v < NUM_VCS; v++) begin
          withhold[p][v] = 1'b0;
          stream_target[p][v] = -1;
          delivered[p][v] = 0;
          packet_bound[p][v] = 0;
          packet_start[p][v] = 0;
        end
      end
      clear();
    endfunction

    // random numbers, the same in every simulator
    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    // Payloads come from a generator of their own, so that they do not move
    // the traffic that a seed gives.
    function logic [31:0] payload32();
      payload_state ^= payload_state << 13;
      payload_state ^= payload_state >> 7;
      payload_state ^= payload_state << 17;
      return payload_state[63:32] ^ payload_state[31:0];
    endfunction

    function int random_below(int limit);
      logic [31:0] value = random32();
      return (limit <= 1) ? 0 : int'(value % limit);
    endfunction

    static function string port_name(int port);
      case (port)
        NORTH: return "N";
        EAST: return "E";
        SOUTH: return "S";
        WEST: return "W";
        CORE: return "core";
        LLC: return "LLC";
        default: return $sformatf("port%0d", port);
      endcase
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= 25)
        $display("ERROR at edge %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("[%0s] edge %0d: %s", run_name, cycle, message);
    endfunction

    // rclk reset of every link: flits and credits in flight are lost
    function void clear();
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          source_queue[p][v].delete();
          return_due[p][v].delete();
          for (int o = 0; o < NUM_PORTS; o++)
            expected[p][v][o].delete();
          sender_credit[p][v] = 0;
          held_credits[p][v] = 0;
          credits_on_wire[p][v] = 0;
          packet_owner[p][v] = -1;
          first_head_source[p][v] = -1;
        end
        rx_count[p] = 0;
        tx_count[p] = 0;
        burst[p].delete();
        trace[p].delete();
        for (int i = 0; i < HISTORY; i++) begin
          rx_history[p][i] = 0;
          tx_history[p][i] = 0;
        end
        first_credit_edge[p] = -1;
        first_send_edge[p] = -1;
        partner_ready[p] = 32'h7FFF_FFFF;
      end
      router_ready = 32'h7FFF_FFFF;
      outstanding = 0;
    endfunction

    // rrst_n was sampled high at edge `release_edge`
    function void leave_reset(int release_edge, int reset_delay);
      router_ready = release_edge + reset_delay;
      for (int p = 0; p < NUM_PORTS; p++) begin
        partner_ready[p] = router_ready + partner_skew[p];
        for (int v = 0; v < NUM_VCS; v++)
          repeat (Q)
            return_due[p][v].push_back(partner_ready[p] + CREDIT_START_DELAY);
      end
    endfunction

    // reference route, from the interface's route table
    function int route_of(logic [6:0] destination);
      if (destination[2:0] > tile_x) return EAST;
      if (destination[2:0] < tile_x) return WEST;
      if (destination[5:3] > tile_y) return NORTH;
      if (destination[5:3] < tile_y) return SOUTH;
      return destination[6] ? LLC : CORE;
    endfunction

    static function logic [6:0] pack_destination(int x, int y, bit llc_bit);
      return {llc_bit, 3'(y), 3'(x)};
    endfunction

    function logic [6:0] destination_for(int target);
      int x = int'(tile_x);
      int y = random_below(8);
      bit llc_bit = random_below(2) == 1;
      case (target)
        EAST: x = int'(tile_x) + 1 + random_below(7 - int'(tile_x));
        WEST: x = random_below(int'(tile_x));
        NORTH: y = int'(tile_y) + 1 + random_below(7 - int'(tile_y));
        SOUTH: y = random_below(int'(tile_y));
        CORE: begin
          y = int'(tile_y);
          llc_bit = 1'b0;
        end
        default: begin
          y = int'(tile_y);
          llc_bit = 1'b1;
        end
      endcase
      return pack_destination(x, y, llc_bit);
    endfunction

    // Every flit carries 64 random bits, but a head keeps the destination in
    // bits [6:0], so that a wrong or swapped wire on any data bit shows.
    function void queue_packet(int source, int vc, logic [6:0] destination, int length);
      flit_t flit;
      int route = route_of(destination);
      for (int i = 0; i < length; i++) begin
        flit = '0;
        flit.data = {random32(), payload32()};
        if (i == 0)
          flit.data[6:0] = destination;
        flit.head = (i == 0);
        flit.tail = (i == length - 1);
        flit.route = 3'(route);
        source_queue[source][vc].push_back(flit);
        outstanding++;
      end
    endfunction

    function void queue_to(int source, int vc, int target, int length);
      queue_packet(source, vc, destination_for(target), length);
    endfunction

    // A VC with a stream target sends packets of its stream length there.
    function void queue_random_packet(int source, int vc);
      int choices [$];
      int length;
      if (stream_target[source][vc] >= 0) begin
        queue_to(source, vc, stream_target[source][vc], stream_length[source][vc]);
        return;
      end
      length = length_choices[random_below(length_choices.size())];
      for (int target = 0; target < NUM_PORTS; target++)
        if (generate_outputs[source][target])
          choices.push_back(target);
      queue_to(source, vc, choices[random_below(choices.size())], length);
    endfunction

    function void generate_traffic();
      for (int p = 0; p < NUM_PORTS; p++)
        if (generate_on[p])
          for (int v = 0; v < NUM_VCS; v++)
            if (generate_vcs[p][v])
              while (source_queue[p][v].size() < generate_depth)
                queue_random_packet(p, v);
    endfunction

    function int pending(int source, int vc);
      int total = source_queue[source][vc].size();
      for (int o = 0; o < NUM_PORTS; o++)
        total += expected[source][vc][o].size();
      return total;
    endfunction

    function bit credits_home();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          if (sender_credit[p][v] != Q)
            return 1'b0;
      return 1'b1;
    endfunction

    function void report_outstanding();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++) begin
          if (source_queue[p][v].size() != 0)
            $display("  %0d flits of %s VC %0d not sent, %0d credits", source_queue[p][v].size(), port_name(p), v,
                     sender_credit[p][v]);
          for (int o = 0; o < NUM_PORTS; o++)
            if (expected[p][v][o].size() != 0)
              $display("  %0d flits from %s VC %0d to %s not delivered (first %h, tail %b), %0d credits at %s",
                       expected[p][v][o].size(), port_name(p), v, port_name(o), expected[p][v][o][0].data,
                       expected[p][v][o][0].tail, held_credits[o][v], port_name(o));
        end
    endfunction

    function void stop_traffic();
      for (int p = 0; p < NUM_PORTS; p++) begin
        generate_on[p] = 1'b0;
        lockstep[p] = '0;
        inject_percent[p] = 100;
        lanes_per_cycle[p] = LANES;
        for (int v = 0; v < NUM_VCS; v++) begin
          withhold[p][v] = 1'b0;
          stream_target[p][v] = -1;
        end
      end
    endfunction

    // upstream sender

    function flit_t take_flit(int port, int vc);
      flit_t flit = source_queue[port][vc].pop_front();
      sender_credit[port][vc]--;
      flit.arrival = 32'(cycle + 1);
      if (flit.head)
        packet_start[port][vc] = cycle + 1;
      flit.packet_arrival = 32'(packet_start[port][vc]);
      expected[port][vc][flit.route].push_back(flit);
      rx_count[port]++;
      flits_sent++;
      if (first_send_edge[port] < 0)
        first_send_edge[port] = cycle + 1;
      return flit;
    endfunction

    function void take_router_credits(int port, logic [3:0] credit, logic [11:0] credit_vc);
      int vc;
      if ($isunknown(credit)) begin
        fail($sformatf("%s_in_credit is unknown", port_name(port)));
        return;
      end
      for (int k = 0; k < LANES; k++) begin
        if (!credit[k])
          continue;
        if ($isunknown(credit_vc[3*k +: 3])) begin
          fail($sformatf("%s_in_credit_vc is unknown", port_name(port)));
          continue;
        end
        vc = int'(credit_vc[3*k +: 3]);
        if (first_credit_edge[port] < 0)
          first_credit_edge[port] = cycle;
        if (vc >= NUM_VCS)
          fail($sformatf("credit for VC %0d on %s", vc, port_name(port)));
        else if (cycle < router_ready + CREDIT_START_DELAY - 1 || cycle < partner_ready[port])
          fail($sformatf("credit on %s VC %0d while its partner is still in reset", port_name(port), vc));
        else begin
          sender_credit[port][vc]++;
          if (sender_credit[port][vc] > Q)
            fail($sformatf("%s returned more credits than flits sent plus %0d on VC %0d", port_name(port), Q, vc));
        end
      end
    endfunction

    function void send_flits(int port, output logic [3:0] valid, output logic [11:0] vcs,
                             output logic [3:0] tails, output logic [255:0] data);
      flit_t picked [LANES];
      int picked_vc [LANES];
      int count = 0;
      int placed = 0;
      int vc;
      int share;
      bit ready;
      bit use_lane;

      valid = '0;
      vcs = 12'(random32());
      tails = 4'(random32());
      for (int k = 0; k < LANES; k++)
        data[64*k +: 64] = {random32(), random32()};

      if (cycle >= partner_ready[port] && send_enable[port] && random_below(100) < inject_percent[port]) begin
        if (burst[port].size() != 0) begin
          // exactly the next burst's count of flits of one VC, in one cycle
          vc = burst_vc[port];
          share = burst[port][0];
          if (source_queue[port][vc].size() >= share && sender_credit[port][vc] >= share) begin
            void'(burst[port].pop_front());
            for (int i = 0; i < share; i++) begin
              picked[count] = take_flit(port, vc);
              picked_vc[count] = vc;
              count++;
            end
          end
        end else if (lockstep[port] != '0) begin
          // every VC of the group sends the same count in one cycle, so their
          // sequence numbers, and so their banks, stay in step
          share = LANES / $countones(lockstep[port]);
          ready = 1'b1;
          for (int v = 0; v < NUM_VCS; v++)
            if (lockstep[port][v] && (source_queue[port][v].size() < share || sender_credit[port][v] < share))
              ready = 1'b0;
          if (ready)
            for (int round = 0; round < share; round++)
              for (int v = 0; v < NUM_VCS; v++)
                if (lockstep[port][v]) begin
                  picked[count] = take_flit(port, v);
                  picked_vc[count] = v;
                  count++;
                end
        end else begin
          for (int k = 0; k < lanes_per_cycle[port]; k++)
            for (int step = 0; step < NUM_VCS; step++) begin
              vc = (send_pointer[port] + step) % NUM_VCS;
              if (source_queue[port][vc].size() != 0 && sender_credit[port][vc] > 0) begin
                picked[count] = take_flit(port, vc);
                picked_vc[count] = vc;
                count++;
                send_pointer[port] = (vc + 1) % NUM_VCS;
                break;
              end
            end
        end
      end

      // lower sub-channels carry the earlier flits
      for (int k = 0; k < LANES; k++) begin
        if (placed >= count)
          use_lane = 1'b0;
        else if (scatter[port])
          use_lane = random_below(LANES - k) < count - placed;
        else
          use_lane = 1'b1;
        if (use_lane) begin
          valid[k] = 1'b1;
          vcs[3*k +: 3] = 3'(picked_vc[placed]);
          tails[k] = picked[placed].tail;
          data[64*k +: 64] = picked[placed].data;
          placed++;
        end
      end
    endfunction

    // scoreboard

    // A flit is known by its data, which is random: it must be the oldest
    // flit that one input still owes this output on this VC.
    function int matching_source(int port, int vc, logic tail, logic [63:0] data);
      for (int s = 0; s < NUM_PORTS; s++)
        if (expected[s][vc][port].size() != 0 && expected[s][vc][port][0].data === data &&
            expected[s][vc][port][0].tail === tail)
          return s;
      return -1;
    endfunction

    // the input whose oldest flit for this output VC differs in the fewest bits
    function int nearest_source(int port, int vc, logic [63:0] data);
      int best = -1;
      int best_distance = 65;
      int distance;
      for (int s = 0; s < NUM_PORTS; s++)
        if (expected[s][vc][port].size() != 0) begin
          distance = $countones(expected[s][vc][port][0].data ^ data);
          if (distance < best_distance) begin
            best = s;
            best_distance = distance;
          end
        end
      return best;
    endfunction

    function int check_flit(int port, int vc, logic tail, logic [63:0] data);
      int owner = packet_owner[port][vc];
      int source = matching_source(port, vc, tail, data);
      int latency;
      flit_t want;

      if (source < 0) begin
        if (owner >= 0 && expected[owner][vc][port].size() != 0)
          source = owner;
        else
          source = nearest_source(port, vc, data);
        if (source < 0) begin
          fail($sformatf("unexpected flit on %s VC %0d: data %h tail %b", port_name(port), vc, data, tail));
          return -1;
        end
        want = expected[source][vc][port].pop_front();
        fail($sformatf("flit from %s on %s VC %0d is %h tail %b, expected %h tail %b", port_name(source),
                       port_name(port), vc, data, tail, want.data, want.tail));
      end else begin
        want = expected[source][vc][port].pop_front();
        if (owner >= 0 && source != owner)
          fail($sformatf("flit from %s entered the packet from %s on %s VC %0d", port_name(source),
                         port_name(owner), port_name(port), vc));
        else if (owner < 0 && !want.head)
          fail($sformatf("packet on %s VC %0d starts without its head", port_name(port), vc));
      end
      outstanding--;

      delivered[source][vc]++;
      if (trace_on)
        trace[port].push_back('{source: 3'(source), vc: 3'(vc), head: want.head});
      if (rate_source == source && rate_vcs[vc] && window_open)
        rate_flits++;
      if (watch_source == source && watch_vc == vc && watch_wait < 0) begin
        watch_wait = cycle - int'(want.arrival);
        watch_edge = cycle;
      end

      if (want.head) begin
        if (first_head_source[port][vc] < 0)
          first_head_source[port][vc] = source;
        latency = cycle - int'(want.arrival);
        if (latency_record) begin
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
      end

      if (tail) begin
        packet_owner[port][vc] = -1;
        if (packet_bound[source][vc] > 0 && cycle - int'(want.packet_arrival) > packet_bound[source][vc])
          fail($sformatf("packet from %s VC %0d took %0d cycles to leave on %s, limit %0d", port_name(source), vc,
                         cycle - int'(want.packet_arrival), port_name(port), packet_bound[source][vc]));
      end else begin
        packet_owner[port][vc] = source;
      end
      return source;
    endfunction

    // downstream receiver

    function void receive_flits(int port, logic [3:0] valid, logic [11:0] vcs, logic [3:0] tails,
                                logic [255:0] data);
      int vc;
      int source;
      int first_source = -1;
      int from_first = 0;
      if ($isunknown(valid)) begin
        fail($sformatf("%s_out_valid is unknown", port_name(port)));
        return;
      end
      for (int k = 0; k < LANES; k++) begin
        if (!valid[k])
          continue;
        if ($isunknown(vcs[3*k +: 3]) || $isunknown(tails[k])) begin
          fail($sformatf("%s_out_vc or tail unknown on sub-channel %0d", port_name(port), k));
          continue;
        end
        vc = int'(vcs[3*k +: 3]);
        if (vc >= NUM_VCS) begin
          fail($sformatf("flit for VC %0d on %s", vc, port_name(port)));
          continue;
        end
        if (cycle < partner_ready[port])
          fail($sformatf("flit on %s while its partner is in reset", port_name(port)));
        if (held_credits[port][vc] <= 0)
          fail($sformatf("flit on %s VC %0d without a credit", port_name(port), vc));
        held_credits[port][vc]--;
        return_due[port][vc].push_back(cycle + credit_delay[port] + random_below(credit_jitter[port] + 1));
        tx_count[port]++;
        flits_received++;
        if (window_open)
          window_flits++;
        source = check_flit(port, vc, tails[k], data[64*k +: 64]);
        if (k == 0)
          first_source = source;
        if (source >= 0 && source == first_source)
          from_first++;
      end

      // Four flits of one input in one cycle came over all four of its lanes.
      if (from_first == LANES)
        full_cycles[first_source][port]++;
    endfunction

    // Credits driven at one falling edge reach the router at the next rising
    // edge, so they join held_credits only after that edge's flits are checked.
    function void return_credits(int port, output logic [3:0] credit, output logic [11:0] credit_vc);
      int vc;
      credit = '0;
      credit_vc = 12'(random32());

      for (int v = 0; v < NUM_VCS; v++) begin
        held_credits[port][v] += credits_on_wire[port][v];
        credits_on_wire[port][v] = 0;
      end

      for (int k = 0; k < LANES; k++)
        for (int step = 0; step < NUM_VCS; step++) begin
          vc = (return_pointer[port] + step) % NUM_VCS;
          if (!withhold[port][vc] && return_due[port][vc].size() != 0 && return_due[port][vc][0] <= cycle + 1) begin
            void'(return_due[port][vc].pop_front());
            credit[k] = 1'b1;
            credit_vc[3*k +: 3] = 3'(vc);
            credits_on_wire[port][vc]++;
            return_pointer[port] = (vc + 1) % NUM_VCS;
            break;
          end
        end
    endfunction

    function void record_history();
      for (int p = 0; p < NUM_PORTS; p++) begin
        rx_history[p][cycle % HISTORY] = rx_count[p];
        tx_history[p][cycle % HISTORY] = tx_count[p];
      end
    endfunction

    // the count `back` cycles before `edge_number`, where the history still has it
    function int count_before(int port, bit transmit, int edge_number, int back);
      if (edge_number < back || cycle - (edge_number - back) >= HISTORY)
        return 0;
      return transmit ? tx_history[port][(edge_number - back) % HISTORY]
                      : rx_history[port][(edge_number - back) % HISTORY];
    endfunction

    // sources of the heads traced on one output VC (any VC for -1), in order
    function string heads_at(int port, int vc);
      string found = "";
      foreach (trace[port][i])
        if (trace[port][i].head && (vc < 0 || int'(trace[port][i].vc) == vc))
          found = {found, found == "" ? "" : " ", port_name(int'(trace[port][i].source))};
      return found;
    endfunction

    // after a drain every credit must be back where it started
    function void check_drained();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++) begin
          if (sender_credit[p][v] != Q)
            fail($sformatf("%s partner holds %0d credits for VC %0d after the drain, expected %0d",
                           port_name(p), sender_credit[p][v], v, Q));
          if (held_credits[p][v] + credits_on_wire[p][v] + return_due[p][v].size() != Q)
            fail($sformatf("credits of %s VC %0d do not add up to %0d after the drain", port_name(p), v, Q));
          if (packet_owner[p][v] >= 0)
            fail($sformatf("packet on %s VC %0d left without its tail", port_name(p), v));
        end
    endfunction
  endclass

endpackage
