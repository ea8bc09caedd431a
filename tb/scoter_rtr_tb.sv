// Self-checking testbench of scoter_rtr
module scoter_rtr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scoter_pkg::*;
  import scoter_tb_pkg::*;

  // rrst_n sampled high at edge R lets the router work normally from edge R + 4
  localparam int RESET_DELAY = 4;

  localparam logic [11:0] ADDRESS_CONFIG = 12'h000;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RX_FLITS = 12'h040;
  localparam logic [11:0] ADDRESS_TX_FLITS = 12'h060;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h4;
  localparam logic [31:0] WEIGHT_DEFAULT = 32'h111111;
  localparam logic [31:0] CONFIG_MASK = 32'h7;
  localparam logic [31:0] WEIGHT_MASK = 32'hFF_FFFF;

  // clocks, resets and static inputs
  logic rclk = 1'b0;
  logic hclk = 1'b0;
  logic rrst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic [2:0] tile_x = 3'd3;
  logic [2:0] tile_y = 3'd4;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // links by port index
  logic [3:0] in_valid [NUM_PORTS] = '{default: '0};
  logic [11:0] in_vc [NUM_PORTS] = '{default: '0};
  logic [3:0] in_tail [NUM_PORTS] = '{default: '0};
  logic [255:0] in_data [NUM_PORTS] = '{default: '0};
  wire [3:0] in_credit [NUM_PORTS];
  wire [11:0] in_credit_vc [NUM_PORTS];
  wire [3:0] out_valid [NUM_PORTS];
  wire [11:0] out_vc [NUM_PORTS];
  wire [3:0] out_tail [NUM_PORTS];
  wire [255:0] out_data [NUM_PORTS];
  logic [3:0] out_credit [NUM_PORTS] = '{default: '0};
  logic [11:0] out_credit_vc [NUM_PORTS] = '{default: '0};

  // AHB-Lite, one slave on the bus
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  scoter_rtr dut (
    .rclk(rclk),
    .rrst_n(rrst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),

    .n_in_valid(in_valid[0]),
    .n_in_vc(in_vc[0]),
    .n_in_tail(in_tail[0]),
    .n_in_data(in_data[0]),
    .n_in_credit(in_credit[0]),
    .n_in_credit_vc(in_credit_vc[0]),
    .n_out_valid(out_valid[0]),
    .n_out_vc(out_vc[0]),
    .n_out_tail(out_tail[0]),
    .n_out_data(out_data[0]),
    .n_out_credit(out_credit[0]),
    .n_out_credit_vc(out_credit_vc[0]),

    .e_in_valid(in_valid[1]),
    .e_in_vc(in_vc[1]),
    .e_in_tail(in_tail[1]),
    .e_in_data(in_data[1]),
    .e_in_credit(in_credit[1]),
    .e_in_credit_vc(in_credit_vc[1]),
    .e_out_valid(out_valid[1]),
    .e_out_vc(out_vc[1]),
    .e_out_tail(out_tail[1]),
    .e_out_data(out_data[1]),
    .e_out_credit(out_credit[1]),
    .e_out_credit_vc(out_credit_vc[1]),

    .s_in_valid(in_valid[2]),
    .s_in_vc(in_vc[2]),
    .s_in_tail(in_tail[2]),
    .s_in_data(in_data[2]),
    .s_in_credit(in_credit[2]),
    .s_in_credit_vc(in_credit_vc[2]),
    .s_out_valid(out_valid[2]),
    .s_out_vc(out_vc[2]),
    .s_out_tail(out_tail[2]),
    .s_out_data(out_data[2]),
    .s_out_credit(out_credit[2]),
    .s_out_credit_vc(out_credit_vc[2]),

    .w_in_valid(in_valid[3]),
    .w_in_vc(in_vc[3]),
    .w_in_tail(in_tail[3]),
    .w_in_data(in_data[3]),
    .w_in_credit(in_credit[3]),
    .w_in_credit_vc(in_credit_vc[3]),
    .w_out_valid(out_valid[3]),
    .w_out_vc(out_vc[3]),
    .w_out_tail(out_tail[3]),
    .w_out_data(out_data[3]),
    .w_out_credit(out_credit[3]),
    .w_out_credit_vc(out_credit_vc[3]),

    .core_in_valid(in_valid[4]),
    .core_in_vc(in_vc[4]),
    .core_in_tail(in_tail[4]),
    .core_in_data(in_data[4]),
    .core_in_credit(in_credit[4]),
    .core_in_credit_vc(in_credit_vc[4]),
    .core_out_valid(out_valid[4]),
    .core_out_vc(out_vc[4]),
    .core_out_tail(out_tail[4]),
    .core_out_data(out_data[4]),
    .core_out_credit(out_credit[4]),
    .core_out_credit_vc(out_credit_vc[4]),

    .llc_in_valid(in_valid[5]),
    .llc_in_vc(in_vc[5]),
    .llc_in_tail(in_tail[5]),
    .llc_in_data(in_data[5]),
    .llc_in_credit(in_credit[5]),
    .llc_in_credit_vc(in_credit_vc[5]),
    .llc_out_valid(out_valid[5]),
    .llc_out_vc(out_vc[5]),
    .llc_out_tail(out_tail[5]),
    .llc_out_data(out_data[5]),
    .llc_out_credit(out_credit[5]),
    .llc_out_credit_vc(out_credit_vc[5]),

    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),

    .tile_x(tile_x),
    .tile_y(tile_y),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "routes";
  int seed = 1;
  real period_ns = 1.111;
  int watchdog_cycles = 30000;

  // rclk edges since time 0, counted at the rising edge
  int cycle = 0;

  router_links links;

  function automatic void fail(string message);
    links.fail(message);
  endfunction

  function automatic void note(string message);
    links.note(message);
  endfunction

  function automatic int random_below(int limit);
    return links.random_below(limit);
  endfunction

  function automatic string port_name(int port);
    return router_links::port_name(port);
  endfunction

  // link models, sampled and driven at the falling edge
  always @(negedge rclk) begin
    links.cycle = cycle;
    if (rrst_n !== 1'b1) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (out_valid[p] !== '0 || in_credit[p] !== '0)
          fail($sformatf("%s_out_valid or %s_in_credit not low during rrst_n", port_name(p), port_name(p)));
        in_valid[p] = '0;
        out_credit[p] = '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        links.receive_flits(p, out_valid[p], out_vc[p], out_tail[p], out_data[p]);
      for (int p = 0; p < NUM_PORTS; p++)
        links.return_credits(p, out_credit[p], out_credit_vc[p]);
      for (int p = 0; p < NUM_PORTS; p++)
        links.take_router_credits(p, in_credit[p], in_credit_vc[p]);
      for (int p = 0; p < NUM_PORTS; p++)
        links.send_flits(p, in_valid[p], in_vc[p], in_tail[p], in_data[p]);
    end
    links.record_history();
  end

  always @(posedge rclk)
    cycle <= cycle + 1;

  // traffic generator keeps every enabled VC supplied
  always @(posedge rclk)
    if (rrst_n === 1'b1)
      links.generate_traffic();

  // rclk reset of the router and every link model
  int tx_at_reset [NUM_PORTS];

  task automatic rclk_reset_enter();
    @(posedge rclk);
    #(period_ns / 4.0);
    rrst_n = 1'b0;
    #(0.01);
    for (int p = 0; p < NUM_PORTS; p++)
      if (out_valid[p] !== '0 || in_credit[p] !== '0)
        fail($sformatf("%s link outputs not forced low when rrst_n fell", port_name(p)));
    tx_at_reset = links.tx_count;
    links.clear();
  endtask

  task automatic rclk_reset_leave();
    @(posedge rclk);
    #(period_ns / 4.0);
    rrst_n = 1'b1;
    links.leave_reset(cycle + 1, RESET_DELAY);
  endtask

  task automatic rclk_reset(int low_cycles);
    rclk_reset_enter();
    repeat (low_cycles - 1)
      @(posedge rclk);
    rclk_reset_leave();
  endtask

  task automatic wait_for_credits(int limit);
    int start = cycle;
    while (!links.credits_home()) begin
      @(posedge rclk);
      if (cycle - start > limit) begin
        fail($sformatf("initial credits incomplete %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge rclk);
  endtask

  task automatic wait_delivered(int limit, string what);
    int start = cycle;
    while (links.outstanding != 0) begin
      @(posedge rclk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d flits still outstanding after %0d cycles", what, links.outstanding, limit));
        links.report_outstanding();
        return;
      end
    end
  endtask

  // Drain everything and check that every credit is back where it started.
  task automatic drain(int limit);
    int start;
    links.stop_traffic();
    wait_delivered(limit, "drain");
    start = cycle;
    while (!links.credits_home() && cycle - start < 200)
      @(posedge rclk);
    wait_cycles(CREDIT_START_DELAY + 16);
    links.check_drained();
  endtask

  // Hold output VC (target, vc) at `leave` credits: stop its returns and use
  // up the rest with single-flit packets from `filler`.
  task automatic starve_output_vc(int target, int vc, int leave, int filler);
    int count;
    links.withhold[target][vc] = 1'b1;
    wait_cycles(2);
    count = links.held_credits[target][vc] + links.credits_on_wire[target][vc] - leave;
    for (int i = 0; i < count; i++)
      links.queue_to(filler, vc, target, 1);
    wait_delivered(600, "starving an output VC");
    wait_cycles(2);
    if (links.held_credits[target][vc] != leave)
      fail($sformatf("could not bring %s VC %0d to %0d credits", port_name(target), vc, leave));
    links.first_head_source[target][vc] = -1;
  endtask

  // AHB-Lite master on hclk: drives at the falling edge, samples at the rising edge

  typedef struct {
    bit          write;
    bit          select;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit          error;
    int          waits;
    int          start_edge;
    int          end_edge;
  } ahb_transfer_t;

  ahb_transfer_t ahb_pending [$];
  ahb_transfer_t ahb_complete [$];
  int ahb_gap_percent = 0;
  bit ahb_release_hrst = 1'b0;
  event ahb_address_accepted;

  function automatic ahb_transfer_t ahb_make(bit write, logic [11:0] address, logic [31:0] write_data,
                                             logic [2:0] size = 3'd2);
    ahb_transfer_t transfer;
    transfer.write = write;
    transfer.select = 1'b1;
    transfer.address = address;
    transfer.size = size;
    transfer.write_data = write_data;
    transfer.read_data = '0;
    transfer.error = 1'b0;
    transfer.waits = 0;
    transfer.start_edge = 0;
    transfer.end_edge = 0;
    return transfer;
  endfunction

  function automatic void ahb_drive(bit address_valid, ahb_transfer_t address_phase, bit data_valid,
                                    ahb_transfer_t data_phase);
    logic [31:0] noise = links.random32();
    ahb_hsel = address_valid ? address_phase.select : noise[0];
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_haddr = address_valid ? address_phase.address : noise[13:2];
    ahb_hwrite = address_valid ? address_phase.write : noise[14];
    ahb_hsize = address_valid ? address_phase.size : 3'd2;
    ahb_hburst = noise[17:15];
    ahb_hprot = noise[21:18];
    ahb_hwdata = (data_valid && data_phase.write) ? data_phase.write_data : links.random32();
  endfunction

  // The master runs the transfers of ahb_pending back to back and checks
  // every response. It drops what it holds while hrst_n is low.
  bit ahb_active = 1'b0;

  initial begin : ahb_master
    ahb_transfer_t address_phase;
    ahb_transfer_t data_phase;
    bit address_valid = 1'b0;
    bit data_valid = 1'b0;
    bit error_started = 1'b0;
    logic ready;
    logic response;

    address_phase = ahb_make(0, 0, 0);
    data_phase = address_phase;
    forever begin
      @(negedge hclk);
      if (ahb_release_hrst) begin
        hrst_n = 1'b1;
        ahb_release_hrst = 1'b0;
      end else if (hrst_n !== 1'b1) begin
        address_valid = 1'b0;
        data_valid = 1'b0;
        error_started = 1'b0;
        ahb_active = 1'b0;
        ahb_drive(1'b0, address_phase, 1'b0, data_phase);
        continue;
      end
      if (!address_valid && ahb_pending.size() != 0 && random_below(100) >= ahb_gap_percent) begin
        address_phase = ahb_pending.pop_front();
        address_valid = 1'b1;
      end
      ahb_active = address_valid || data_valid;
      ahb_drive(address_valid, address_phase, data_valid, data_phase);

      @(posedge hclk);
      // hrst_n may fall after the drive above, and the transfer is then dropped
      if (hrst_n !== 1'b1)
        continue;
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if ($isunknown(ready) || $isunknown(response)) begin
        fail("HREADYOUT or HRESP unknown");
      end else if (data_valid) begin
        if (ready) begin
          if (response && !error_started)
            fail($sformatf("one-cycle ERROR at %h", data_phase.address));
          if (!response && error_started)
            fail($sformatf("ERROR at %h ended with OKAY", data_phase.address));
          data_phase.error = response;
          data_phase.read_data = ahb_hrdata;
          data_phase.end_edge = cycle;
          ahb_complete.push_back(data_phase);
          data_valid = 1'b0;
          error_started = 1'b0;
        end else begin
          if (response) begin
            if (error_started)
              fail($sformatf("ERROR at %h longer than two cycles", data_phase.address));
            error_started = 1'b1;
          end else if (error_started) begin
            fail($sformatf("HRESP fell in the middle of an ERROR at %h", data_phase.address));
          end
          data_phase.waits++;
          if (data_phase.waits > 400) begin
            fail($sformatf("AHB transfer at %h never completes", data_phase.address));
            data_phase.error = 1'b1;
            ahb_complete.push_back(data_phase);
            ahb_pending.delete();
            data_valid = 1'b0;
            address_valid = 1'b0;
          end
        end
      end else if (ready !== 1'b1 || response !== 1'b0) begin
        fail("HREADYOUT low or HRESP high with no transfer in its data phase");
      end

      if (ready === 1'b1 && address_valid) begin
        if (address_phase.select) begin
          data_phase = address_phase;
          data_phase.start_edge = cycle;
          data_valid = 1'b1;
          -> ahb_address_accepted;
        end
        address_valid = 1'b0;
      end
      ahb_active = address_valid || data_valid;
    end
  end

  task automatic ahb_execute();
    do
      @(posedge hclk);
    while (ahb_pending.size() != 0 || ahb_active);
  endtask

  task automatic ahb_single(bit write, logic [11:0] address, logic [31:0] write_data, logic [2:0] size,
                            output ahb_transfer_t result);
    ahb_pending.push_back(ahb_make(write, address, write_data, size));
    ahb_execute();
    result = ahb_complete.pop_front();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_transfer_t result;
    ahb_single(1'b0, address, '0, 3'd2, result);
    data = result.read_data;
    error = result.error;
  endtask

  task automatic ahb_expect_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    ahb_transfer_t result;
    ahb_single(1'b0, address, '0, 3'd2, result);
    if (result.error)
      fail($sformatf("%s: read of %h gave ERROR", what, address));
    else if ((result.read_data & mask) !== (value & mask))
      fail($sformatf("%s: read %h from %h, expected %h", what, result.read_data & mask, address, value & mask));
  endtask

  task automatic ahb_expect_write(logic [11:0] address, logic [31:0] value, bit expect_error, string what);
    ahb_transfer_t result;
    ahb_single(1'b1, address, value, 3'd2, result);
    if (result.error != expect_error)
      fail($sformatf("%s: write of %h gave %s", what, address, result.error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect_error_read(logic [11:0] address, string what);
    ahb_transfer_t result;
    ahb_single(1'b0, address, '0, 3'd2, result);
    if (!result.error)
      fail($sformatf("%s: read of %h gave OKAY, expected ERROR", what, address));
  endtask

  // A counter read in traffic must land between the count some cycles
  // before the request and the count when the answer arrives.
  task automatic ahb_check_counter(int port, bit transmit, string what);
    ahb_transfer_t result;
    logic [11:0] address = (transmit ? ADDRESS_TX_FLITS : ADDRESS_RX_FLITS) + 12'(4 * port);
    int low;
    int high;
    ahb_single(1'b0, address, '0, 3'd2, result);
    low = links.count_before(port, transmit, result.start_edge, 12);
    high = transmit ? links.tx_count[port] : links.rx_count[port];
    if (result.error)
      fail($sformatf("%s: counter read at %h gave ERROR", what, address));
    else if (result.end_edge - result.start_edge >= HISTORY - 16)
      fail($sformatf("%s: counter read at %h took %0d cycles", what, address, result.end_edge - result.start_edge));
    else if (int'(result.read_data) < low || int'(result.read_data) > high)
      fail($sformatf("%s: %s_FLITS[%0d] read %0d, expected %0d to %0d", what, transmit ? "TX" : "RX", port,
                     result.read_data, low, high));
    if (!result.error && result.waits == 0)
      fail($sformatf("%s: counter read at %h had no wait state", what, address));
  endtask

  task automatic ahb_wait_status(logic [31:0] value, logic [31:0] mask, int limit, string what);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < limit; i++) begin
      ahb_read(ADDRESS_STATUS, data, error);
      if (error)
        fail($sformatf("%s: STATUS read gave ERROR", what));
      if ((data & mask) == (value & mask))
        return;
    end
    fail($sformatf("%s: STATUS stays %h, waiting for %h", what, data & mask, value & mask));
  endtask

  task automatic ahb_check_all_counters(string what);
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahb_expect_read(ADDRESS_RX_FLITS + 12'(4 * p), 32'(links.rx_count[p]), '1, what);
      ahb_expect_read(ADDRESS_TX_FLITS + 12'(4 * p), 32'(links.tx_count[p]), '1, what);
    end
  endtask

  task automatic set_weight(logic [31:0] value);
    ahb_expect_write(ADDRESS_WEIGHT, value, 1'b0, "WEIGHT");
    ahb_wait_status(32'h0, 32'h2, 50, "configuration transfer");
  endtask

  task automatic set_config(logic [31:0] value);
    ahb_expect_write(ADDRESS_CONFIG, value, 1'b0, "CONFIG");
    ahb_wait_status(32'h0, 32'h2, 50, "configuration transfer");
  endtask

  // AHB outputs during hrst_n, from the first edge that samples it low
  int hrst_low_edges = 0;

  always @(posedge hclk) begin
    if (hrst_n === 1'b0) begin
      hrst_low_edges++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("HREADYOUT %b and HRESP %b at hclk edge %0d of hrst_n low", ahb_hreadyout, ahb_hresp,
                       hrst_low_edges));
    end else begin
      hrst_low_edges = 0;
    end
  end

  task automatic hrst_release(int low_cycles, ahb_transfer_t first);
    repeat (low_cycles)
      @(negedge hclk);
    // hrst_n rises with the first address phase, at the same falling edge
    ahb_release_hrst = 1'b1;
    ahb_gap_percent = 0;
    ahb_pending.push_front(first);
  endtask

  task automatic hrst_pulse(int low_cycles, ahb_transfer_t first);
    @(negedge hclk);
    hrst_n = 1'b0;
    hrst_release(low_cycles, first);
  endtask

  // traffic settings

  function automatic void all_ports_random(int low_percent, int high_percent);
    for (int p = 0; p < NUM_PORTS; p++) begin
      links.generate_on[p] = 1'b1;
      links.generate_vcs[p] = '1;
      links.generate_outputs[p] = '1;
      links.inject_percent[p] = low_percent + random_below(high_percent - low_percent + 1);
      links.lanes_per_cycle[p] = 1 + random_below(LANES);
      links.scatter[p] = random_below(2) == 1;
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      links.credit_delay[o] = 1 + random_below(10);
      links.credit_jitter[o] = random_below(4);
    end
  endfunction

  function automatic void full_rate();
    for (int p = 0; p < NUM_PORTS; p++) begin
      links.inject_percent[p] = 100;
      links.lanes_per_cycle[p] = LANES;
      links.scatter[p] = 1'b0;
      links.credit_delay[p] = 3;
      links.credit_jitter[p] = 0;
    end
  endfunction

  // stall random output VCs for a while, then let them go
  task automatic traffic_with_stalls(int cycles, int stall_percent);
    int stall_end [NUM_PORTS][NUM_VCS];
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VCS; v++)
        stall_end[p][v] = 0;
    for (int i = 0; i < cycles; i += 10) begin
      wait_cycles(10);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          if (links.withhold[p][v] && cycle >= stall_end[p][v])
            links.withhold[p][v] = 1'b0;
      if (random_below(100) < stall_percent) begin
        int p = random_below(NUM_PORTS);
        int v = random_below(NUM_VCS);
        links.withhold[p][v] = 1'b1;
        stall_end[p][v] = cycle + 20 + random_below(100);
      end
      if (random_below(100) < 5) begin
        int p = random_below(NUM_PORTS);
        links.inject_percent[p] = 10 + random_below(91);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VCS; v++)
        links.withhold[p][v] = 1'b0;
  endtask

  // runs

  // every pair: flits per VC, and the cycles with all four sub-channels full
  localparam int PAIR_FLITS = 16;
  localparam int PAIR_FULL_CYCLES = 8;

  task automatic run_routes();
    logic [6:0] corners [$];
    int fewest;
    // one input at a time, to every output, single and multi-flit packets
    for (int source = 0; source < NUM_PORTS; source++) begin
      for (int target = 0; target < NUM_PORTS; target++) begin
        links.queue_to(source, target, target, 1);
        links.queue_to(source, (target + 3) % NUM_VCS, target, 2 + random_below(8));
      end
      wait_delivered(1000, $sformatf("routes from %s", port_name(source)));
    end

    // edges of the mesh and the local bit on mesh routes
    corners = '{links.pack_destination(7, 0, 1), links.pack_destination(4, 7, 0), links.pack_destination(0, 7, 1),
                links.pack_destination(2, 4, 1), links.pack_destination(3, 7, 1), links.pack_destination(3, 5, 0),
                links.pack_destination(3, 0, 1), links.pack_destination(3, 3, 0), links.pack_destination(3, 4, 0),
                links.pack_destination(3, 4, 1), links.pack_destination(0, 0, 0), links.pack_destination(7, 7, 1)};
    for (int source = 0; source < NUM_PORTS; source++)
      foreach (corners[i])
        links.queue_packet(source, i % NUM_VCS, corners[i], 1 + i % 3);
    wait_delivered(1500, "mesh edges");

    // every input to every output on every VC at once
    for (int source = 0; source < NUM_PORTS; source++)
      for (int target = 0; target < NUM_PORTS; target++)
        for (int vc = 0; vc < NUM_VCS; vc++)
          links.queue_to(source, vc, target, 1 + random_below(9));
    wait_delivered(3000, "all routes at once");

    // Every input to every output at four flits a cycle, six pairs at a time.
    // A cycle in which one input fills all four sub-channels of an output
    // has used every lane of that input and every crossbar input it drives
    // there.
    for (int source = 0; source < NUM_PORTS; source++)
      for (int target = 0; target < NUM_PORTS; target++)
        links.full_cycles[source][target] = 0;
    for (int shift = 0; shift < NUM_PORTS; shift++) begin
      for (int source = 0; source < NUM_PORTS; source++)
        for (int vc = 0; vc < NUM_VCS; vc++)
          links.queue_to(source, vc, (source + shift) % NUM_PORTS, PAIR_FLITS);
      wait_delivered(1000, $sformatf("pairs %0d ports apart", shift));
    end
    fewest = links.full_cycles[0][0];
    for (int source = 0; source < NUM_PORTS; source++)
      for (int target = 0; target < NUM_PORTS; target++) begin
        if (links.full_cycles[source][target] < fewest)
          fewest = links.full_cycles[source][target];
        if (links.full_cycles[source][target] < PAIR_FULL_CYCLES)
          fail($sformatf("%s filled all four sub-channels of %s in %0d cycles, expected at least %0d",
                         port_name(source), port_name(target), links.full_cycles[source][target],
                         PAIR_FULL_CYCLES));
      end
    note($sformatf("every pair filled all four sub-channels in at least %0d cycles", fewest));
  endtask

  task automatic run_random();
    links.length_choices = '{1, 9};
    all_ports_random(20, 100);
    traffic_with_stalls(3000, 40);
  endtask

  task automatic run_rclk_reset();
    ahb_transfer_t result;
    links.length_choices = '{1, 9, 4};
    all_ports_random(40, 100);
    traffic_with_stalls(500, 30);
    ahb_check_counter(NORTH, 1'b0, "counter before rrst_n");

    // mid-traffic rrst_n, partners at both ends of the allowed skew
    links.partner_skew[NORTH] = -15;
    links.partner_skew[EAST] = 15;
    for (int p = SOUTH; p < NUM_PORTS; p++)
      links.partner_skew[p] = random_below(31) - 15;
    for (int p = 0; p < NUM_PORTS; p++)
      links.inject_percent[p] = 100;
    rclk_reset(8 + random_below(8));
    ahb_wait_status(32'h0, 32'h1, 50, "leaving rclk reset");
    for (int p = 0; p < NUM_PORTS; p++)
      ahb_check_counter(p, 1'b0, "counter right after rrst_n");
    ahb_check_counter(EAST, 1'b1, "counter right after rrst_n");
    wait_cycles(CREDIT_START_DELAY + 80);
    for (int p = 0; p < NUM_PORTS; p++)
      if (links.first_credit_edge[p] < 0 || links.first_send_edge[p] != links.first_credit_edge[p] + 1)
        fail($sformatf("%s partner did not send in the first cycle its credits allowed", port_name(p)));
    all_ports_random(40, 100);
    traffic_with_stalls(600, 30);

    // the opposite skew, with rrst_n falling during a counter access
    links.partner_skew[NORTH] = 15;
    links.partner_skew[EAST] = -15;
    ahb_pending.push_back(ahb_make(1'b0, ADDRESS_TX_FLITS + 12'h4, '0));
    fork
      ahb_execute();
      begin
        @(ahb_address_accepted);
        rclk_reset(8 + random_below(8));
      end
    join
    result = ahb_complete.pop_front();
    // An OKAY answer left rclk before the reset reached the logic, which
    // still moves flits for RESET_DELAY cycles behind the forced-low outputs.
    if (!result.error && int'(result.read_data) > tx_at_reset[EAST] + LANES * (RESET_DELAY + 1))
      fail($sformatf("counter read across rrst_n gave %0d, but only %0d flits had left", result.read_data,
                     tx_at_reset[EAST]));
    note($sformatf("counter read as rrst_n fell: %s", result.error ? "ERROR" : "OKAY"));
    ahb_wait_status(32'h0, 32'h1, 50, "leaving rclk reset");
    ahb_check_counter(SOUTH, 1'b1, "counter after the second rrst_n");
    traffic_with_stalls(600, 30);
    ahb_check_counter(WEST, 1'b0, "counter in traffic");
  endtask

  task automatic run_hclk_reset();
    ahb_transfer_t result;
    longint received_before;
    real offset_ns;
    links.length_choices = '{1, 4, 9};
    all_ports_random(40, 100);
    ahb_expect_write(ADDRESS_CONFIG, 32'h2, 1'b0, "CONFIG before hrst_n");
    ahb_expect_write(ADDRESS_WEIGHT, 32'h345678, 1'b0, "WEIGHT before hrst_n");
    wait_cycles(400);

    // hrst_n alone in mid-traffic, a read in the first cycle after it
    received_before = links.flits_received;
    hrst_pulse(4 + random_below(4), ahb_make(1'b0, ADDRESS_CONFIG, '0));
    ahb_execute();
    result = ahb_complete.pop_front();
    if (result.error || (result.read_data & CONFIG_MASK) != CONFIG_DEFAULT)
      fail($sformatf("first read after hrst_n: %s, CONFIG %h", result.error ? "ERROR" : "OKAY", result.read_data));
    if (links.flits_received == received_before)
      fail("traffic stopped during hrst_n");
    ahb_expect_read(ADDRESS_WEIGHT, WEIGHT_DEFAULT, WEIGHT_MASK, "WEIGHT after hrst_n");
    ahb_expect_read(ADDRESS_STATUS, 32'h0, 32'h1, "STATUS after hrst_n");
    ahb_check_counter(CORE, 1'b0, "counter after hrst_n");
    ahb_check_counter(LLC, 1'b1, "counter after hrst_n");
    wait_cycles(300);

    // again, with a write in the first cycle
    received_before = links.flits_received;
    hrst_pulse(2 + random_below(6), ahb_make(1'b1, ADDRESS_WEIGHT, 32'h654321));
    ahb_execute();
    result = ahb_complete.pop_front();
    if (result.error)
      fail("first write after hrst_n gave ERROR");
    ahb_expect_read(ADDRESS_WEIGHT, 32'h654321, WEIGHT_MASK, "write in the first cycle after hrst_n");
    ahb_expect_read(ADDRESS_CONFIG, CONFIG_DEFAULT, CONFIG_MASK, "CONFIG after hrst_n");
    ahb_wait_status(32'h0, 32'h2, 50, "configuration transfer after hrst_n");
    if (links.flits_received == received_before)
      fail("traffic stopped during hrst_n");
    traffic_with_stalls(400, 20);
    ahb_check_counter(NORTH, 1'b1, "counter after hrst_n");

    // hrst_n falls between two hclk edges while a counter read waits, once
    // before and once after the falling edge at which the master drives
    for (int half = 0; half < 2; half++) begin
      set_weight(32'h222222);
      received_before = links.flits_received;
      ahb_pending.push_back(ahb_make(1'b0, ADDRESS_RX_FLITS + 12'(4 * half), '0));
      @(ahb_address_accepted);
      repeat (2)
        @(posedge hclk);
      offset_ns = 0.2 + 1.2 * half + 0.1 * real'(random_below(10));
      #(offset_ns);
      if (ahb_hreadyout !== 1'b0)
        fail("the counter read was not in a wait state when hrst_n fell");
      hrst_n = 1'b0;
      note($sformatf("hrst_n fell %0.1f ns after an hclk edge, in a counter read's wait states", offset_ns));
      hrst_release(3 + random_below(4), ahb_make(1'b0, ADDRESS_WEIGHT, '0));
      ahb_execute();
      result = ahb_complete.pop_front();
      if (result.error || result.address != ADDRESS_WEIGHT || (result.read_data & WEIGHT_MASK) != WEIGHT_DEFAULT)
        fail($sformatf("first read after hrst_n in a wait: %s from %h, WEIGHT %h", result.error ? "ERROR" : "OKAY",
                       result.address, result.read_data));
      if (ahb_complete.size() != 0)
        fail("the counter read cut by hrst_n still completed");
      ahb_complete.delete();
      if (links.flits_received == received_before)
        fail("traffic stopped during hrst_n");
      ahb_check_counter(half == 0 ? NORTH : EAST, 1'b0, "counter after hrst_n in a wait");
    end
  endtask

  task automatic run_ahb();
    ahb_transfer_t result;
    logic [11:0] unmapped [$];

    // defaults and unmapped addresses
    ahb_expect_read(ADDRESS_CONFIG, CONFIG_DEFAULT, CONFIG_MASK, "CONFIG default");
    ahb_expect_read(ADDRESS_WEIGHT, WEIGHT_DEFAULT, WEIGHT_MASK, "WEIGHT default");
    ahb_expect_read(ADDRESS_STATUS, 32'h0, 32'h3, "STATUS default");
    ahb_check_all_counters("counters after reset");
    unmapped = '{12'h00C, 12'h010, 12'h03C, 12'h058, 12'h05C, 12'h078, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b0, "unmapped write");
      ahb_expect_read(unmapped[i], 32'h0, '1, "unmapped read");
    end
    ahb_expect_read(ADDRESS_CONFIG, CONFIG_DEFAULT, CONFIG_MASK, "CONFIG after unmapped writes");
    ahb_expect_read(ADDRESS_WEIGHT, WEIGHT_DEFAULT, WEIGHT_MASK, "WEIGHT after unmapped writes");

    // write and read back, back to back, without wait states
    for (int i = 0; i < 8; i++) begin
      logic [31:0] config_value = 32'(random_below(8));
      logic [31:0] weight_value = links.random32() & WEIGHT_MASK;
      ahb_pending.push_back(ahb_make(1'b1, ADDRESS_CONFIG, config_value));
      ahb_pending.push_back(ahb_make(1'b1, ADDRESS_WEIGHT, weight_value));
      ahb_pending.push_back(ahb_make(1'b0, ADDRESS_CONFIG, '0));
      ahb_pending.push_back(ahb_make(1'b0, ADDRESS_WEIGHT, '0));
      ahb_gap_percent = (i % 2 == 1) ? 30 : 0;
      ahb_execute();
      for (int j = 0; j < 4; j++) begin
        result = ahb_complete.pop_front();
        if (result.error || result.waits != 0)
          fail($sformatf("%s of %h: error %b, %0d wait states", result.write ? "write" : "read", result.address,
                         result.error, result.waits));
        if (j == 2 && (result.read_data & CONFIG_MASK) != config_value)
          fail($sformatf("CONFIG reads %h after writing %h", result.read_data, config_value));
        if (j == 3 && (result.read_data & WEIGHT_MASK) != weight_value)
          fail($sformatf("WEIGHT reads %h after writing %h", result.read_data, weight_value));
      end
    end
    ahb_gap_percent = 0;
    ahb_wait_status(32'h0, 32'h2, 50, "configuration transfer");

    // two writes while the first is still on its way to rclk
    ahb_pending.push_back(ahb_make(1'b1, ADDRESS_WEIGHT, 32'h0A0B0C));
    ahb_pending.push_back(ahb_make(1'b1, ADDRESS_WEIGHT, 32'h111111));
    ahb_pending.push_back(ahb_make(1'b1, ADDRESS_CONFIG, 32'h1));
    ahb_pending.push_back(ahb_make(1'b1, ADDRESS_CONFIG, 32'h4));
    ahb_execute();
    repeat (4)
      void'(ahb_complete.pop_front());
    ahb_wait_status(32'h0, 32'h2, 50, "configuration transfer");
    ahb_expect_read(ADDRESS_WEIGHT, WEIGHT_DEFAULT, WEIGHT_MASK, "WEIGHT after two writes");
    ahb_expect_read(ADDRESS_CONFIG, CONFIG_DEFAULT, CONFIG_MASK, "CONFIG after two writes");

    // STATUS is read-only, and a deselected transfer does nothing
    ahb_expect_write(ADDRESS_STATUS, 32'h3, 1'b0, "STATUS write");
    ahb_wait_status(32'h0, 32'h3, 50, "STATUS after a write");
    result = ahb_make(1'b1, ADDRESS_CONFIG, 32'h7);
    result.select = 1'b0;
    ahb_pending.push_back(result);
    ahb_pending.push_back(ahb_make(1'b0, ADDRESS_CONFIG, '0));
    ahb_execute();
    result = ahb_complete.pop_front();
    if ((result.read_data & CONFIG_MASK) != CONFIG_DEFAULT)
      fail("a transfer with HSEL low wrote CONFIG");

    // sizes other than a word end in ERROR
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_single(1'b0, ADDRESS_CONFIG, '0, 3'(size), result);
      if (!result.error)
        fail($sformatf("read of CONFIG with HSIZE %0d gave OKAY", size));
      ahb_single(1'b1, ADDRESS_WEIGHT, 32'h222222, 3'(size), result);
      if (!result.error)
        fail($sformatf("write of WEIGHT with HSIZE %0d gave OKAY", size));
      ahb_single(1'b0, ADDRESS_RX_FLITS + 12'(4 * (size % NUM_PORTS)), '0, 3'(size), result);
      if (!result.error)
        fail($sformatf("read of a counter with HSIZE %0d gave OKAY", size));
    end

    // counters against the scoreboard
    links.length_choices = '{1, 2, 4, 9};
    all_ports_random(30, 100);
    wait_cycles(300);
    for (int p = 0; p < NUM_PORTS; p++)
      ahb_check_counter(p, p % 2 == 1, "counter in traffic");
    wait_cycles(300);
    links.stop_traffic();
    wait_delivered(2000, "traffic for the counters");
    wait_cycles(20);
    ahb_check_all_counters("counters after traffic");

    // every counter takes a written value
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] rx_value = {8'hA0 + 8'(p), 24'(links.random32())};
      logic [31:0] tx_value = {8'hC0 + 8'(p), 24'(links.random32())};
      ahb_expect_write(ADDRESS_RX_FLITS + 12'(4 * p), rx_value, 1'b0, "counter write");
      ahb_expect_write(ADDRESS_TX_FLITS + 12'(4 * p), tx_value, 1'b0, "counter write");
      links.rx_count[p] = int'(rx_value);
      links.tx_count[p] = int'(tx_value);
    end
    ahb_check_all_counters("every counter after a write");

    // a counter takes a written value, then counts on, modulo 2^32
    ahb_expect_write(ADDRESS_RX_FLITS + 12'h4, 32'h1234_5678, 1'b0, "counter write");
    ahb_expect_write(ADDRESS_TX_FLITS + 12'h10, 32'hFFFF_FFFE, 1'b0, "counter write");
    ahb_expect_read(ADDRESS_RX_FLITS + 12'h4, 32'h1234_5678, '1, "counter after a write");
    ahb_expect_read(ADDRESS_TX_FLITS + 12'h10, 32'hFFFF_FFFE, '1, "counter after a write");
    links.rx_count[EAST] = 32'h1234_5678;
    links.tx_count[CORE] = 32'hFFFF_FFFE;
    links.queue_to(EAST, 2, CORE, 5);
    wait_delivered(200, "flits after a counter write");
    wait_cycles(20);
    ahb_expect_read(ADDRESS_RX_FLITS + 12'h4, 32'h1234_567D, '1, "RX_FLITS counting on after a write");
    ahb_expect_read(ADDRESS_TX_FLITS + 12'h10, 32'h0000_0003, '1, "TX_FLITS wrapping after a write");
    links.rx_count[EAST] = 0;
    links.tx_count[CORE] = 0;
    ahb_expect_write(ADDRESS_RX_FLITS + 12'h4, 32'h0, 1'b0, "counter write");
    ahb_expect_write(ADDRESS_TX_FLITS + 12'h10, 32'h0, 1'b0, "counter write");
    ahb_check_all_counters("counters after clearing");

    // rclk reset: counters give ERROR, the hclk registers stay OKAY
    rclk_reset_enter();
    ahb_wait_status(32'h1, 32'h1, 40, "entering rclk reset");
    ahb_expect_error_read(ADDRESS_RX_FLITS, "counter read in rclk reset");
    ahb_expect_write(ADDRESS_TX_FLITS + 12'h8, 32'hABCD, 1'b1, "counter write in rclk reset");
    ahb_expect_write(ADDRESS_CONFIG, 32'h3, 1'b0, "CONFIG write in rclk reset");
    ahb_expect_write(ADDRESS_WEIGHT, 32'h222222, 1'b0, "WEIGHT write in rclk reset");
    ahb_expect_read(ADDRESS_CONFIG, 32'h3, CONFIG_MASK, "CONFIG read in rclk reset");
    ahb_expect_read(ADDRESS_WEIGHT, 32'h222222, WEIGHT_MASK, "WEIGHT read in rclk reset");
    ahb_expect_read(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS read in rclk reset");
    ahb_expect_error_read(ADDRESS_TX_FLITS + 12'h14, "counter read in rclk reset");
    rclk_reset_leave();
    ahb_wait_status(32'h0, 32'h3, 50, "leaving rclk reset");
    ahb_check_all_counters("counters after rclk reset");
    ahb_expect_read(ADDRESS_CONFIG, 32'h3, CONFIG_MASK, "CONFIG after rclk reset");
    ahb_expect_read(ADDRESS_WEIGHT, 32'h222222, WEIGHT_MASK, "WEIGHT after rclk reset");
    wait_for_credits(200);

    // traffic under the new configuration, counters read while it runs
    all_ports_random(50, 100);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(50);
      ahb_check_counter(random_below(NUM_PORTS), random_below(2) == 1, "counter in traffic");
    end
    links.stop_traffic();
    wait_delivered(2000, "traffic after rclk reset");
    wait_cycles(20);
    ahb_check_all_counters("counters at the end");
    set_config(CONFIG_DEFAULT);
    set_weight(WEIGHT_DEFAULT);
  endtask

  task automatic run_latency();
    links.latency_record = 1'b1;
    for (int length = 1; length <= 4; length += 3)
      for (int source = 0; source < NUM_PORTS; source++)
        for (int target = 0; target < NUM_PORTS; target++) begin
          links.queue_to(source, random_below(NUM_VCS), target, length);
          wait_delivered(100, "latency probe");
          wait_cycles(3);
        end
    links.latency_record = 1'b0;
    note($sformatf("uncontended head latency %0d to %0d cycles", links.latency_min, links.latency_max));
    $display("FIGURE head_latency_cycles %0d", links.latency_max);
    if (links.latency_max > 7)
      fail($sformatf("head latency %0d cycles, limit 7", links.latency_max));
  endtask

  // flits per output per cycle with every input sending to every output
  // as fast as credits allow
  task automatic saturation(int warm_up, int window, output real throughput);
    full_rate();
    links.generate_depth = 12;
    for (int p = 0; p < NUM_PORTS; p++) begin
      links.generate_on[p] = 1'b1;
      links.generate_vcs[p] = '1;
      links.generate_outputs[p] = '1;
      links.credit_delay[p] = 2;
    end
    wait_cycles(warm_up);
    links.window_flits = 0;
    links.window_open = 1'b1;
    wait_cycles(window);
    links.window_open = 1'b0;
    throughput = real'(links.window_flits) / real'(NUM_PORTS * window);
  endtask

  task automatic run_workload();
    int window = 3000;
    real throughput;
    void'($value$plusargs("window=%d", window));

    // uniform 4-flit packets
    links.length_choices = '{4};
    saturation(400, window, throughput);
    $display("FIGURE saturation_throughput %0.3f", throughput);
    if (throughput < 2.8)
      fail($sformatf("saturation throughput %0.3f flits per output per cycle, goal 2.8", throughput));
    links.stop_traffic();
    wait_delivered(2000, "uniform workload");

    // equal numbers of 1- and 9-flit packets
    links.length_choices = '{1, 9};
    saturation(1500, 6000, throughput);
    $display("FIGURE saturation_throughput_mix %0.3f", throughput);
    if (throughput < 2.8)
      fail($sformatf("saturation throughput with 1- and 9-flit packets %0.3f flits per output per cycle, goal 2.8",
                     throughput));
  endtask

  // Every VC of every port takes flits in bursts of ten fours and a one, so
  // that over six rounds of its 40 sequence numbers each number is reached at
  // each place within a cycle's burst. Tails fall on alternate flits, shifted
  // by one each round, so every tail bit differs from the one stored 40 flits
  // before, and the second pass of 240 flits sets the tails that the first
  // left clear. The VC never runs empty after its first flits, so the rest
  // come back to the window from the banks with their stored tail bits.
  task automatic tail_bursts();
    localparam int FLITS = 6 * Q;
    int sizes [$] = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 1};
    int length;
    int packets;
    int total;
    int size;
    int vc;

    full_rate();
    for (int step = 0; step < NUM_VCS; step++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        vc = (step + port) % NUM_VCS;
        links.burst_vc[port] = vc;
        links.scatter[port] = 1'b1;
        length = 0;
        packets = 0;
        for (int i = 0; i < 2 * FLITS; i++) begin
          length++;
          if ((i + i / Q + i / FLITS) % 2 == 1 || i % FLITS == FLITS - 1) begin
            links.queue_to(port, vc, (port + 1 + packets % 2) % NUM_PORTS, length);
            packets++;
            length = 0;
          end
        end
        for (int pass = 0; pass < 2; pass++) begin
          total = 0;
          for (int i = 0; total < FLITS; i++) begin
            size = sizes[i % sizes.size()];
            if (total + size > FLITS)
              size = FLITS - total;
            links.burst[port].push_back(size);
            total += size;
          end
        end
      end
      wait_delivered(2000, "tail bits in bursts");
    end
    full_rate();
  endtask

  task automatic run_bank();
    tail_bursts();

    // two VCs of W in step, their windows full because their outputs hold no credits
    starve_output_vc(EAST, 0, 0, SOUTH);
    starve_output_vc(NORTH, 3, 0, SOUTH);
    links.lockstep[WEST] = 6'b001001;
    for (int i = 0; i < 30; i++) begin
      links.queue_to(WEST, 0, EAST, 4);
      links.queue_to(WEST, 3, NORTH, 4);
    end
    wait_cycles(60);
    if (links.expected[WEST][0][EAST].size() != Q || links.expected[WEST][3][NORTH].size() != Q)
      fail("the two VCs did not fill their buffers");
    // releasing both outputs at once makes the two VCs refill from the same banks
    links.withhold[EAST][0] = 1'b0;
    links.withhold[NORTH][3] = 1'b0;
    wait_delivered(600, "two VCs in step");

    // the same, with credits trickling back so the windows stay full
    for (int i = 0; i < 40; i++) begin
      links.queue_to(WEST, 0, EAST, 2);
      links.queue_to(WEST, 3, NORTH, 2);
    end
    links.credit_delay[EAST] = 9;
    links.credit_delay[NORTH] = 9;
    for (int i = 0; i < 40; i++) begin
      links.withhold[EAST][0] = random_below(3) != 0;
      links.withhold[NORTH][3] = random_below(3) != 0;
      wait_cycles(5);
    end
    links.withhold[EAST][0] = 1'b0;
    links.withhold[NORTH][3] = 1'b0;
    wait_delivered(600, "two VCs in step with slow credits");

    // four single-flit VCs in step put four writes on one bank every cycle
    links.credit_delay[EAST] = 3;
    links.credit_delay[NORTH] = 3;
    starve_output_vc(EAST, 0, 0, LLC);
    starve_output_vc(NORTH, 1, 0, LLC);
    starve_output_vc(SOUTH, 2, 0, LLC);
    starve_output_vc(CORE, 3, 0, LLC);
    links.lockstep[WEST] = 6'b001111;
    for (int i = 0; i < 60; i++) begin
      links.queue_to(WEST, 0, EAST, 1);
      links.queue_to(WEST, 1, NORTH, 1);
      links.queue_to(WEST, 2, SOUTH, 1);
      links.queue_to(WEST, 3, CORE, 1);
    end
    // E sends four VCs in step too, to outputs that are free
    links.lockstep[EAST] = 6'b111100;
    for (int i = 0; i < 60; i++)
      for (int vc = 2; vc < NUM_VCS; vc++)
        links.queue_to(EAST, vc, vc == 5 ? LLC : WEST, 1);
    wait_cycles(60);
    for (int vc = 0; vc < 4; vc++)
      links.withhold[vc == 0 ? EAST : vc == 1 ? NORTH : vc == 2 ? SOUTH : CORE][vc] = 1'b0;
    wait_delivered(800, "four VCs in step");

    // in-step VCs under random load from the other inputs
    links.length_choices = '{1, 4, 9};
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != WEST) begin
        links.generate_on[p] = 1'b1;
        links.inject_percent[p] = 60;
      end
    for (int i = 0; i < 100; i++)
      for (int vc = 0; vc < 4; vc++)
        links.queue_to(WEST, vc, random_below(NUM_PORTS), 1);
    traffic_with_stalls(500, 50);
  endtask

  // Rank order with the smoothing shift at 0, where a VC that did not send in
  // the cycle before has sent_avg 0, so its key follows from its waiting flits
  // and its age alone.
  task automatic rank_order();
    string want;
    string seen;
    int source;
    int target;
    int ahead;
    int behind;
    int holder;

    // Weight 2 on every VC keeps the keys equal, and a weight bit that one
    // input loses shows as a lower ratio there.
    set_config(32'h0);
    set_weight(32'h222222);
    full_rate();
    links.trace_on = 1'b1;

    // six heads of one VC number at once, equal keys
    for (int vc = 0; vc < NUM_VCS; vc++)
      for (target = 0; target < NUM_PORTS; target++) begin
        links.trace[target].delete();
        @(posedge rclk);
        for (source = 0; source < NUM_PORTS; source++)
          links.queue_to(source, vc, target, 4);
        wait_delivered(300, "six heads on one output VC");
        seen = links.heads_at(target, vc);
        if (seen != "N E S W core LLC")
          fail($sformatf("equal keys on %s VC %0d: heads from %s, expected N E S W core LLC", port_name(target),
                         vc, seen));
        wait_cycles(3);
      end

    // Every VC number at one output at once, equal keys. VC v comes from
    // input (a * v + b) mod 7, or from no input where that is 6, so over the
    // 42 maps each pair of VC numbers meets every ordered pair of inputs. The
    // first candidate's four flits fill the output, so the heads leave in
    // input order, whatever their VC numbers.
    for (target = 0; target < NUM_PORTS; target++)
      for (int scale = 1; scale < 7; scale++)
        for (int offset = 0; offset < 7; offset++) begin
          links.trace[target].delete();
          @(posedge rclk);
          for (int vc = 0; vc < NUM_VCS; vc++)
            if ((scale * vc + offset) % 7 < NUM_PORTS)
              links.queue_to((scale * vc + offset) % 7, vc, target, 4);
          want = "";
          for (source = 0; source < NUM_PORTS; source++)
            if (source != (scale * NUM_VCS + offset) % 7)
              want = {want, want == "" ? "" : " ", port_name(source)};
          wait_delivered(200, "every VC number on one output");
          seen = links.heads_at(target, -1);
          if (seen != want)
            fail($sformatf("equal keys on %s, VC v from input (%0d v + %0d) mod 7: heads from %s, expected %s",
                           port_name(target), scale, offset, seen, want));
          wait_cycles(3);
        end

    // A head that has waited longer ranks first, and so does one with more
    // flits waiting, whatever the input. Both wait behind a packet that holds
    // the output VC.
    for (int vc = 0; vc < NUM_VCS; vc++)
      for (int by_age = 0; by_age < 2; by_age++) begin
        target = (vc + 1 + 2 * by_age) % NUM_PORTS;
        holder = (vc + 3 * by_age) % NUM_PORTS;
        ahead = (holder == LLC) ? CORE : LLC;
        behind = (holder == NORTH) ? EAST : NORTH;
        starve_output_vc(target, vc, 2, holder);
        links.trace[target].delete();
        links.queue_to(holder, vc, target, 6);
        wait_cycles(12);
        if (by_age == 1) begin
          links.queue_to(ahead, vc, target, 4);
          wait_cycles(20);
          links.queue_to(behind, vc, target, 4);
        end else begin
          links.queue_to(ahead, vc, target, 9);
          links.queue_to(behind, vc, target, 2);
        end
        wait_cycles(6);
        links.withhold[target][vc] = 1'b0;
        wait_delivered(300, "heads behind a held output VC");
        want = $sformatf("%s %s %s", port_name(holder), port_name(ahead), port_name(behind));
        seen = links.heads_at(target, vc);
        if (seen != want)
          fail($sformatf("%s on %s VC %0d: heads from %s, expected %s", by_age ? "older head" : "more flits waiting",
                         port_name(target), vc, seen, want));
        wait_cycles(3);
      end

    links.trace_on = 1'b0;
    set_config(CONFIG_DEFAULT);
    set_weight(WEIGHT_DEFAULT);
  endtask

  task automatic run_packets();
    // two heads of one VC number for one output VC with 3 credits, equal keys
    starve_output_vc(EAST, 2, 3, NORTH);
    @(posedge rclk);
    links.queue_to(WEST, 2, EAST, 4);
    links.queue_to(SOUTH, 2, EAST, 4);
    wait_cycles(40);
    if (links.delivered[SOUTH][2] + links.delivered[WEST][2] != 3)
      fail($sformatf("%0d flits left on E VC 2 holding 3 credits",
                     links.delivered[SOUTH][2] + links.delivered[WEST][2]));
    if (links.first_head_source[EAST][2] != SOUTH)
      fail("with equal keys the head from S should take E VC 2 first");
    links.withhold[EAST][2] = 1'b0;
    wait_delivered(200, "contending heads");

    // three inputs, one credit
    starve_output_vc(WEST, 5, 1, NORTH);
    @(posedge rclk);
    links.queue_to(CORE, 5, WEST, 3);
    links.queue_to(LLC, 5, WEST, 2);
    links.queue_to(EAST, 5, WEST, 5);
    wait_cycles(40);
    if (links.first_head_source[WEST][5] != EAST)
      fail("with equal keys the head from E should take W VC 5 first");
    links.withhold[WEST][5] = 1'b0;
    wait_delivered(200, "three contending heads");

    // S has just sent a burst on VC 3, so W ranks higher under the default shift
    starve_output_vc(EAST, 3, 2, NORTH);
    for (int i = 0; i < 10; i++)
      links.queue_to(SOUTH, 3, CORE, 4);
    wait_delivered(200, "burst before contention");
    links.queue_to(WEST, 3, EAST, 4);
    links.queue_to(SOUTH, 3, EAST, 4);
    wait_cycles(40);
    if (links.first_head_source[EAST][3] != WEST)
      fail("the head from W should win E VC 3 over S, which has just sent");
    links.withhold[EAST][3] = 1'b0;
    wait_delivered(200, "contention after a burst");

    // with a smoothing shift of 0 the burst is forgotten at once and S wins again
    set_config(32'h0);
    starve_output_vc(EAST, 4, 3, NORTH);
    for (int i = 0; i < 10; i++)
      links.queue_to(SOUTH, 4, CORE, 4);
    wait_delivered(200, "burst before contention");
    links.queue_to(WEST, 4, EAST, 4);
    links.queue_to(SOUTH, 4, EAST, 4);
    wait_cycles(40);
    if (links.first_head_source[EAST][4] != SOUTH)
      fail("with shift 0 the head from S should win E VC 4");
    links.withhold[EAST][4] = 1'b0;
    wait_delivered(200, "contention with shift 0");
    set_config(CONFIG_DEFAULT);

    rank_order();

    // back-to-back packets on one VC to different outputs, alone
    for (int i = 0; i < 80; i++)
      links.queue_to(NORTH, 2, i % NUM_PORTS, 1 + (i * 7) % 5);
    wait_delivered(800, "back-to-back packets");
    for (int i = 0; i < 40; i++)
      links.queue_to(CORE, 0, random_below(NUM_PORTS), random_below(2) == 1 ? 2 : 1);
    wait_delivered(800, "back-to-back short packets");

    // and under load
    links.length_choices = '{1, 2, 4, 9};
    all_ports_random(50, 100);
    links.generate_vcs[NORTH] = 6'b111011;
    links.generate_vcs[SOUTH] = 6'b011111;
    for (int i = 0; i < 150; i++) begin
      links.queue_to(NORTH, 2, random_below(NUM_PORTS), 1 + random_below(4));
      links.queue_to(SOUTH, 5, random_below(NUM_PORTS), 1 + random_below(3));
    end
    traffic_with_stalls(1200, 20);
  endtask

  // flits a cycle that the VCs in a mask of one input send over a window
  task automatic count_rate(input int source, input logic [NUM_VCS-1:0] vcs, input int window, output real rate);
    links.rate_source = source;
    links.rate_vcs = vcs;
    links.rate_flits = 0;
    links.window_open = 1'b1;
    wait_cycles(window);
    links.window_open = 1'b0;
    rate = real'(links.rate_flits) / real'(window);
  endtask

  // VC 2 of N alone sends back-to-back packets of one length to E, as
  // fast as its credits allow, so its 40 slots stay full. The window is a
  // multiple of the period of the output pattern (8 cycles for 4-flit
  // packets), so a steady rate is counted exactly.
  task automatic one_vc_packets(int length, real expected);
    localparam int WARM_UP = 200;
    localparam int WINDOW = 1200;
    localparam real TOLERANCE = 0.002;
    real rate;

    links.length_choices = '{length};
    links.credit_delay[EAST] = 2;
    links.generate_vcs[NORTH] = 6'b000100;
    links.generate_outputs[NORTH] = 6'b000010;
    links.generate_on[NORTH] = 1'b1;
    wait_cycles(WARM_UP);
    count_rate(NORTH, 6'b000100, WINDOW, rate);
    note($sformatf("one VC alone, %0d-flit packets: %0.3f flits per cycle", length, rate));
    if (rate < expected - TOLERANCE || rate > expected + TOLERANCE)
      fail($sformatf("one VC alone sends %0.3f flits per cycle in %0d-flit packets, expected %0.3f", rate, length,
                     expected));
    links.stop_traffic();
    wait_delivered(600, "one VC alone in short packets");
    links.credit_delay[EAST] = 3;
    links.generate_vcs[NORTH] = '1;
    links.generate_outputs[NORTH] = '1;
  endtask

  // Three VCs of one input stream 9-flit packets, each to an output of its
  // own, with credits returned at once. Their refills meet on the banks' read
  // ports, so the input's rate depends on how the ports are shared.
  task automatic one_input_streams();
    localparam int WARM_UP = 900;
    localparam int WINDOW = 900;
    localparam real LEAST = 3.45;
    int targets [3] = '{EAST, SOUTH, WEST};
    real rate;

    links.generate_vcs[NORTH] = 6'b000111;
    for (int v = 0; v < 3; v++) begin
      links.stream_target[NORTH][v] = targets[v];
      links.stream_length[NORTH][v] = 9;
      links.credit_delay[targets[v]] = 0;
    end
    links.generate_on[NORTH] = 1'b1;
    wait_cycles(WARM_UP);

    count_rate(NORTH, 6'b000111, WINDOW, rate);
    note($sformatf("three VCs of one input, 9-flit packets: %0.3f flits per cycle", rate));
    if (rate < LEAST)
      fail($sformatf("three VCs of one input send %0.3f flits per cycle, expected at least %0.2f", rate, LEAST));

    links.stop_traffic();
    wait_delivered(600, "three VCs of one input");
    for (int v = 0; v < 3; v++)
      links.credit_delay[targets[v]] = 3;
    links.generate_vcs[NORTH] = '1;
  endtask

  // Four VCs of one input stream 9-flit packets, each to an output of its
  // own, so they share the input's four lanes. Their refills take the bank
  // read ports in an order that rotates every cycle, so each VC keeps a
  // fair part of the lanes.
  task automatic four_vc_streams();
    localparam int WARM_UP = 900;
    localparam int WINDOW = 900;
    localparam real LEAST = 0.5;
    int targets [4] = '{EAST, SOUTH, WEST, LLC};
    int start [4];
    real rate;

    links.generate_vcs[NORTH] = 6'b001111;
    for (int v = 0; v < 4; v++) begin
      links.stream_target[NORTH][v] = targets[v];
      links.stream_length[NORTH][v] = 9;
      links.credit_delay[targets[v]] = 0;
    end
    links.generate_on[NORTH] = 1'b1;
    wait_cycles(WARM_UP);

    for (int v = 0; v < 4; v++)
      start[v] = links.delivered[NORTH][v];
    wait_cycles(WINDOW);
    for (int v = 0; v < 4; v++) begin
      rate = real'(links.delivered[NORTH][v] - start[v]) / real'(WINDOW);
      note($sformatf("VC %0d of four on one input: %0.3f flits per cycle", v, rate));
      if (rate < LEAST)
        fail($sformatf("VC %0d of four on one input sends %0.3f flits per cycle, expected at least %0.2f", v, rate,
                       LEAST));
    end

    links.stop_traffic();
    wait_delivered(600, "four VCs of one input");
    for (int v = 0; v < 4; v++)
      links.credit_delay[targets[v]] = 3;
    links.generate_vcs[NORTH] = '1;
  endtask

  task automatic run_one_vc();
    localparam int WINDOW = 200;
    real rate;
    int start;

    // each VC number alone at full rate
    full_rate();
    for (int step = 0; step < NUM_VCS; step++) begin
      int vc = (step + 1) % NUM_VCS;
      links.queue_to(NORTH, vc, EAST, 700);
      start = cycle;
      while (links.delivered[NORTH][vc] == 0 && cycle - start < 200)
        @(posedge rclk);
      wait_cycles(40);
      count_rate(NORTH, 6'(1 << vc), WINDOW, rate);
      note($sformatf("VC %0d alone: %0.3f flits per cycle", vc, rate));
      if (links.rate_flits < 2 * WINDOW - 4)
        fail($sformatf("VC %0d alone sends %0.3f flits per cycle, expected at least 2", vc, rate));
      wait_delivered(600, "one VC alone");
    end

    // one VC alone in back-to-back short packets
    one_vc_packets(4, 1.5);
    one_vc_packets(1, 0.5);

    one_input_streams();
    four_vc_streams();

    // a VC of weight 0 against heavy VCs for one output keeps moving
    set_weight(32'h011111);
    links.length_choices = '{32};
    links.generate_depth = 40;
    for (int p = 0; p < 4; p++) begin
      links.generate_on[p] = 1'b1;
      links.generate_outputs[p] = 6'b100000;
    end
    links.generate_vcs[NORTH] = 6'b000011;
    links.generate_vcs[EAST] = 6'b001100;
    links.generate_vcs[SOUTH] = 6'b010000;
    links.generate_vcs[WEST] = 6'b000001;
    wait_cycles(200);
    for (int i = 0; i < 30; i++)
      links.queue_to(CORE, 5, LLC, 4);
    links.packet_bound[CORE][5] = 400;
    start = cycle;
    while (links.pending(CORE, 5) != 0 && cycle - start < 1500)
      @(posedge rclk);
    if (links.pending(CORE, 5) != 0)
      fail($sformatf("VC 5 of weight 0 delivered only %0d of 120 flits under load", links.delivered[CORE][5]));
    else
      note($sformatf("VC 5 of weight 0 delivered 120 flits in %0d cycles under load", cycle - start));
    links.stop_traffic();
    wait_delivered(2000, "weight 0 load");
    links.packet_bound[CORE][5] = 0;
    set_weight(WEIGHT_DEFAULT);
  endtask

  // A VC passed over at its output until its age saturates then ranks first,
  // so its first flit leaves within this many cycles of its arrival.
  localparam int STARVATION_BOUND = 80;

  // long packets of one input VC to one output
  function automatic void stream(int source, int vc, int target);
    links.generate_vcs[source] = 6'(1 << vc);
    links.generate_outputs[source] = 6'(1 << target);
    links.generate_on[source] = 1'b1;
  endfunction

  // wait for the next flit of the watched input VC to leave
  task automatic wait_watched(int limit, string what, output bit left);
    int start = cycle;
    while (links.watch_wait < 0 && cycle - start < limit)
      @(posedge rclk);
    if (links.watch_wait < 0)
      fail($sformatf("%s has not left %0d cycles after it was sent, limit %0d", what, cycle - start,
                     STARVATION_BOUND));
    else if (links.watch_wait > STARVATION_BOUND)
      fail($sformatf("%s left %0d cycles after its arrival, limit %0d", what, links.watch_wait, STARVATION_BOUND));
    else
      note($sformatf("%s left %0d cycles after its arrival", what, links.watch_wait));
    left = links.watch_wait >= 0;
    links.watch_source = -1;
  endtask

  task automatic run_starvation();
    flit_t held_tail;
    int start;
    int release_edge;
    bit left;

    full_rate();
    links.credit_delay[EAST] = 2;
    links.length_choices.delete();
    for (int length = 200; length <= 400; length++)
      links.length_choices.push_back(length);

    // a single flit behind five streams to E that fill its sub-channels
    stream(NORTH, 0, EAST);
    stream(SOUTH, 1, EAST);
    stream(WEST, 2, EAST);
    stream(CORE, 3, EAST);
    stream(LLC, 4, EAST);
    wait_cycles(400);
    links.watch_source = CORE;
    links.watch_vc = 5;
    links.watch_wait = -1;
    links.queue_to(CORE, 5, EAST, 1);
    wait_watched(2000, "1-flit packet of core VC 5 behind five streams", left);
    links.stop_traffic();
    wait_delivered(4000, "five streams to E");

    // the tail of a packet that holds E VC 4, sent late into the same streams
    links.queue_to(LLC, 4, EAST, 4);
    held_tail = links.source_queue[LLC][4].pop_back();
    start = cycle;
    while (links.pending(LLC, 4) != 0 && cycle - start < 100)
      @(posedge rclk);
    if (links.packet_owner[EAST][4] != LLC)
      fail("the first three flits from LLC did not take E VC 4");
    stream(NORTH, 0, EAST);
    stream(SOUTH, 1, EAST);
    stream(WEST, 2, EAST);
    stream(CORE, 3, EAST);
    stream(EAST, 5, EAST);
    links.queue_to(NORTH, 4, EAST, 4);
    wait_cycles(400);
    links.watch_source = LLC;
    links.watch_vc = 4;
    links.watch_wait = -1;
    links.source_queue[LLC][4].push_back(held_tail);
    wait_watched(2000, "tail from LLC holding E VC 4", left);

    // N VC 4 then takes the freed output VC
    if (left) begin
      release_edge = links.watch_edge;
      links.watch_source = NORTH;
      links.watch_vc = 4;
      links.watch_wait = -1;
      while (links.watch_wait < 0 && cycle - release_edge < 4 * STARVATION_BOUND)
        @(posedge rclk);
      if (links.watch_wait < 0 || links.watch_edge - release_edge > STARVATION_BOUND)
        fail($sformatf("the head of N VC 4 waits over %0d cycles after the tail from LLC freed E VC 4",
                       STARVATION_BOUND));
      else
        note($sformatf("head of N VC 4 left %0d cycles after the tail from LLC", links.watch_edge - release_edge));
      links.watch_source = -1;
    end
    links.stop_traffic();
    wait_delivered(4000, "streams to E");
    links.credit_delay[EAST] = 3;
    for (int p = 0; p < NUM_PORTS; p++) begin
      links.generate_vcs[p] = '1;
      links.generate_outputs[p] = '1;
    end
  endtask

  // A saturated head must take an output VC that other packets hold after
  // at most this many of them.
  localparam int TURN_PACKETS = 5;
  localparam int TURN_LIMIT = 2500;

  // N and E (inputs 0 and 1) pass E VC 0 between them with 200-flit packets
  // while S, W and core fill E's other VCs. Ties among saturated keys go to
  // the first input after the last owner, so a 1-flit packet from LLC gets
  // its turn; the lower-input tie alone would keep it waiting behind them.
  task automatic saturated_turn();
    int start;
    int passed = 0;

    full_rate();
    links.credit_delay[EAST] = 0;
    links.length_choices = '{200};
    stream(NORTH, 0, EAST);
    stream(EAST, 0, EAST);
    stream(SOUTH, 1, EAST);
    stream(WEST, 2, EAST);
    stream(CORE, 3, EAST);
    wait_cycles(100);

    links.trace_on = 1'b1;
    links.watch_source = LLC;
    links.watch_vc = 0;
    links.watch_wait = -1;
    links.queue_to(LLC, 0, EAST, 1);
    start = cycle;

    // The flit arrives at the next edge, so the trace keeps only flits that
    // leave after its arrival edge.
    wait_cycles(2);
    links.trace[EAST].delete();
    while (links.watch_wait < 0 && cycle - start < TURN_LIMIT)
      @(posedge rclk);

    // heads of other packets on E VC 0 before it
    for (int i = 0; i < links.trace[EAST].size(); i++)
      if (links.trace[EAST][i].head && links.trace[EAST][i].vc == 3'd0) begin
        if (int'(links.trace[EAST][i].source) == LLC)
          break;
        passed++;
      end
    if (links.watch_wait < 0)
      fail($sformatf("1-flit packet of LLC VC 0 has not left %0d cycles after it was sent, %0d packets took E VC 0",
                     TURN_LIMIT, passed));
    else if (passed > TURN_PACKETS)
      fail($sformatf("1-flit packet of LLC VC 0 left as head %0d on E VC 0 after its arrival, limit %0d", passed + 1,
                     TURN_PACKETS + 1));
    else
      note($sformatf("1-flit packet of LLC VC 0 left %0d cycles after its arrival, as head %0d on E VC 0 since then",
                     links.watch_wait, passed + 1));

    links.trace_on = 1'b0;
    links.watch_source = -1;
    links.stop_traffic();
    wait_delivered(4000, "200-flit packets to E");
    links.credit_delay[EAST] = 3;
    for (int p = 0; p < NUM_PORTS; p++) begin
      links.generate_vcs[p] = '1;
      links.generate_outputs[p] = '1;
    end
  endtask

  task automatic run_blocking();
    // VCs 0 and 1 of S wait for N, which returns no credits for them
    links.withhold[NORTH][0] = 1'b1;
    links.withhold[NORTH][1] = 1'b1;
    starve_output_vc(NORTH, 0, 0, WEST);
    starve_output_vc(NORTH, 1, 0, WEST);
    for (int i = 0; i < 20; i++) begin
      links.queue_to(SOUTH, 0, NORTH, 4);
      links.queue_to(SOUTH, 1, NORTH, 4);
    end
    wait_cycles(60);

    // VC 2 of the same input, to an idle output, must not wait behind them
    links.packet_bound[SOUTH][2] = 30;
    for (int i = 0; i < 20; i++) begin
      links.queue_to(SOUTH, 2, EAST, 4);
      wait_cycles(10 + random_below(20));
    end
    // back-to-back packets pay the gap after each tail, so only the burst is bounded
    links.packet_bound[SOUTH][2] = 0;
    for (int i = 0; i < 8; i++)
      links.queue_to(SOUTH, 2, i % 2 == 1 ? CORE : EAST, 1 + random_below(4));
    wait_cycles(80);
    if (links.pending(SOUTH, 2) != 0)
      fail("VC 2 of S stuck behind VCs without credits");
    if (links.delivered[SOUTH][0] + links.delivered[SOUTH][1] != 0)
      fail("flits left on N VCs without credits");

    // other inputs add load on other outputs while N stays blocked
    links.packet_bound[SOUTH][2] = 0;
    links.length_choices = '{1, 4};
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != SOUTH) begin
        links.generate_on[p] = 1'b1;
        links.generate_outputs[p] = 6'b111110;
        links.generate_vcs[p] = 6'b111100;
        links.inject_percent[p] = 50;
      end
    links.packet_bound[SOUTH][2] = 60;
    for (int i = 0; i < 30; i++) begin
      links.queue_to(SOUTH, 2, WEST, 4);
      wait_cycles(15);
    end
    wait_cycles(60);
    links.packet_bound[SOUTH][2] = 0;
    links.withhold[NORTH][0] = 1'b0;
    links.withhold[NORTH][1] = 1'b0;
    links.stop_traffic();
    wait_delivered(1500, "released VCs");

    run_starvation();
    saturated_turn();
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    links = new(test_name, seed);
    case (test_name)
      "routes", "latency", "workload", "bank": begin
        tile_x = 3'd3;
        tile_y = 3'd4;
      end
      "onevc": begin
        tile_x = 3'd3;
        tile_y = 3'd3;
      end
      default: begin
        tile_x = 3'(1 + random_below(6));
        tile_y = 3'(1 + random_below(6));
      end
    endcase
    links.tile_x = tile_x;
    links.tile_y = tile_y;
    $display("[%0s] seed %0d, tile (%0d, %0d), rclk %0.3f ns", test_name, seed, tile_x, tile_y, period_ns);

    fork
      forever #(period_ns / 2.0) rclk = ~rclk;
      begin
        #(0.37);
        forever #(1.25) hclk = ~hclk;
      end
      begin
        #(period_ns * watchdog_cycles);
        $display("BENCH FAIL watchdog after %0d cycles in %0s", watchdog_cycles, test_name);
        $finish;
      end
    join_none

    // both resets from time 0, hrst_n released with the hclk falling edge
    repeat (6)
      @(negedge hclk);
    hrst_n = 1'b1;
    repeat (4)
      @(posedge rclk);
    #(period_ns / 4.0);
    rrst_n = 1'b1;
    links.leave_reset(cycle + 1, RESET_DELAY);
    wait_for_credits(RESET_DELAY + CREDIT_START_DELAY + 120);

    case (test_name)
      "routes": run_routes();
      "random": run_random();
      "rrst": run_rclk_reset();
      "hrst": run_hclk_reset();
      "ahb": run_ahb();
      "latency": run_latency();
      "workload": run_workload();
      "bank": run_bank();
      "packets": run_packets();
      "onevc": run_one_vc();
      "blocking": run_blocking();
      default: fail($sformatf("no run named %0s", test_name));
    endcase

    drain(4000);
    note($sformatf("%0d flits sent, %0d received, %0d errors", links.flits_sent, links.flits_received,
                   links.error_count));
    if (links.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %0s", links.error_count, test_name);
    $finish;
  end

endmodule
