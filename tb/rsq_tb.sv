// Resequencer top-level testbench

module rsq_tb;

  import rsq_ref_pkg::*;
  import rsq_tb_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_POOL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_START = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_GAPS = 12'h200;
  localparam logic [11:0] ADDR_DISCARDS = 12'h204;

  // Minimum reset lengths of the specification
  localparam int HRESET_HCLK_CYCLES = 4;
  localparam int CORE_RESET_CORE_CYCLES = 14;
  localparam int COUNTER_READ_HCLK_CYCLES = 6;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HRESET_NS = HCLK_PERIOD_NS * HRESET_HCLK_CYCLES;

  // Release to credit at the partition port, the specification's limit
  localparam int RELEASE_TO_CREDIT_LIMIT = 5;

  // The bench may not reach inside the design, so it infers the strobe at a partition's rel pin
  // from the NoC port. A head that finds the output queue empty shows on noc_vld 3 + SPINE_STAGES
  // cycles after its strobe (the latency table, with the layout's one spine stage), and an
  // uncontended flit is strobed 6 cycles after its last beat. Both must give the same strobe.
  localparam int SPINE_STAGES = 1;
  localparam int STROBE_TO_VALID_CYCLES = 3 + SPINE_STAGES;
  localparam int BEAT_TO_STROBE_CYCLES = 6;

  localparam longint WATCHDOG_CYCLES = 400000;

  // Injection marks: payload words carry PAYLOAD_MARK in bits 63:40, marked headers carry HEADER_MARK as tag.
  // Neither can match a check byte write, whose eight bytes are equal, or an unmarked write.
  localparam logic [23:0] PAYLOAD_MARK = 24'hC3A55A;
  localparam logic [11:0] HEADER_MARK = 12'h5A3;

  // Every payload word of a flit that starts without a credit. No header or check byte write can carry it.
  localparam logic [63:0] OVERFLOW_WORD = 64'h96E1_0F78_C3A5_5A3C;

  // clocks, resets and ports
  logic         core_clk;
  logic         hclk;
  logic         core_rst_n;
  logic         hresetn;
  logic [7:0]   lnk_vld;
  logic [7:0]   lnk_sof;
  logic [63:0]  lnk_data[8];
  wire  [7:0]   lnk_crd[8];
  logic         noc_rdy;
  wire          noc_vld;
  wire  [511:0] noc_data;
  wire  [31:0]  noc_side;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  assign hready = hreadyout;

  rsq_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .lnk0_vld   (lnk_vld[0]),
    .lnk0_sof   (lnk_sof[0]),
    .lnk0_data  (lnk_data[0]),
    .lnk0_crd   (lnk_crd[0]),
    .lnk1_vld   (lnk_vld[1]),
    .lnk1_sof   (lnk_sof[1]),
    .lnk1_data  (lnk_data[1]),
    .lnk1_crd   (lnk_crd[1]),
    .lnk2_vld   (lnk_vld[2]),
    .lnk2_sof   (lnk_sof[2]),
    .lnk2_data  (lnk_data[2]),
    .lnk2_crd   (lnk_crd[2]),
    .lnk3_vld   (lnk_vld[3]),
    .lnk3_sof   (lnk_sof[3]),
    .lnk3_data  (lnk_data[3]),
    .lnk3_crd   (lnk_crd[3]),
    .lnk4_vld   (lnk_vld[4]),
    .lnk4_sof   (lnk_sof[4]),
    .lnk4_data  (lnk_data[4]),
    .lnk4_crd   (lnk_crd[4]),
    .lnk5_vld   (lnk_vld[5]),
    .lnk5_sof   (lnk_sof[5]),
    .lnk5_data  (lnk_data[5]),
    .lnk5_crd   (lnk_crd[5]),
    .lnk6_vld   (lnk_vld[6]),
    .lnk6_sof   (lnk_sof[6]),
    .lnk6_data  (lnk_data[6]),
    .lnk6_crd   (lnk_crd[6]),
    .lnk7_vld   (lnk_vld[7]),
    .lnk7_sof   (lnk_sof[7]),
    .lnk7_data  (lnk_data[7]),
    .lnk7_crd   (lnk_crd[7]),
    .noc_vld    (noc_vld),
    .noc_rdy    (noc_rdy),
    .noc_data   (noc_data),
    .noc_side   (noc_side),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // bench state
  rsq_ref_model model;
  rsq_tx        tx[8];
  longint       cycle;
  longint       handshakes;
  string        test_name;
  real          period_ns;
  int           seed;

  // NoC ready pattern: 0 high, 1 low, 2 low one cycle in rdy_period, 3 random rdy_percent
  int           rdy_mode;
  int           rdy_period;
  int           rdy_percent;

  // core reset requests served by the cycle process
  bit           core_assert_request;
  bit           core_release_request;
  longint       core_assert_cycle;
  rsq_flit      core_reset_access[8];
  bit           hreset_seen_low;
  rsq_flit      hreset_access[8];

  // fabric copy of the registers, as written
  logic [7:0]   reg_enable;
  logic [7:0]   reg_stripe;
  int           reg_pool;
  int           reg_start;
  bit           need_start;

  // stream generation
  longint       next_gen;
  int           stripe_links[$];
  longint       stripe_base;

  // output port checks
  bit           last_vld;
  bit           last_rdy;
  logic [511:0] last_data;
  logic [31:0]  last_side;
  bit           last_hresp;
  int           data_phase_cycles;
  int           hreset_low_edges;
  bit           last_hreadyout;

  // handshake cycles per source link, while recording
  bit           record_links;
  longint       link_handshakes[8][$];

  // first count on a credit port after an enable, while a test watches for it
  bit           grant_watch[8];
  int           grant_first[8];

  // strobes inferred at the NoC port and credits at the link port, paired in order per link
  longint       strobe_cycles[8][$];
  longint       credit_cycles[8][$];
  int           worst_strobe_to_credit;
  int           strobe_to_credit_samples;

  // applied reset lengths
  realtime      core_reset_fall_ns;
  realtime      hreset_fall_ns;
  realtime      hreset_asserted_ns;
  realtime      core_reset_rise_ns;
  realtime      hreset_rise_ns;
  bit           fabric_started;
  int           core_resets;
  int           core_resets_at_minimum;
  realtime      shortest_core_reset_ns;
  int           hresets;
  int           hresets_at_minimum;
  realtime      shortest_hreset_ns;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    core_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 0;
    #0.31;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // Sample the ports, then drive the next core cycle
  always @(posedge core_clk) begin
    bit vld;
    bit sof;
    logic [63:0] data;
    model.cycle = cycle;

    // infer the strobe of each released head, exactly where it entered an empty queue
    if (noc_vld && (!last_vld || last_rdy) && model.measure && model.started && !model.in_reset) begin
      strobe_cycles[noc_side[14:12]].push_back(last_vld ? -1 : cycle - STROBE_TO_VALID_CYCLES);
      pair_strobes(int'(noc_side[14:12]));
    end

    // valid/ready rules of the stream; a core reset may drop valid
    if (last_vld && !last_rdy && !model.in_reset) begin
      if (!noc_vld || noc_data != last_data || noc_side != last_side) begin
        model.fail("noc_vld fell or the flit changed before its handshake");
      end
    end
    last_vld = noc_vld;
    last_rdy = noc_rdy;
    last_data = noc_data;
    last_side = noc_side;
    if (!noc_rdy) begin
      model.last_rdy_low = cycle;
    end

    // quiet ports while the core domain is in reset
    if (!core_rst_n && cycle - core_assert_cycle >= RESET_QUIET_CYCLES) begin
      if (noc_vld) begin
        model.fail("noc_vld high while the core domain is in reset");
      end
      for (int l = 0; l < 8; l++) begin
        if (lnk_crd[l] != 0) begin
          model.fail($sformatf("lnk%0d_crd nonzero while the core domain is in reset", l));
        end
      end
    end

    for (int l = 0; l < 8; l++) begin
      note_credits(l, int'(lnk_crd[l]));
      model.credit(l, int'(lnk_crd[l]));
      if (grant_watch[l] && lnk_crd[l] != 0) begin
        grant_watch[l] = 0;
        grant_first[l] = int'(lnk_crd[l]);
      end
    end
    // judge no flit before the power-up reset has acted
    if (noc_vld && noc_rdy && !(model.in_reset && !model.started)) begin
      handshakes++;
      if (record_links) begin
        link_handshakes[noc_side[14:12]].push_back(cycle);
      end
      model.release_seen(noc_side, noc_data, 1);
    end

    // next cycle
    cycle++;
    model.cycle = cycle;
    if (cycle > WATCHDOG_CYCLES) begin
      model.fail("watchdog: run too long");
      finish_run();
    end
    if (core_assert_request) begin
      core_assert_request = 0;
      core_rst_n <= 0;
      core_assert_cycle = cycle;
      model.core_reset_begin();
      for (int l = 0; l < 8; l++) begin
        tx[l].abort();
      end
    end
    // release no earlier than the minimum length after the assertion
    if (core_release_request && cycle >= core_assert_cycle + CORE_RESET_CORE_CYCLES) begin
      core_release_request = 0;
      core_rst_n <= 1;
      model.core_reset_end();
      for (int l = 0; l < 8; l++) begin
        strobe_cycles[l].delete();
        credit_cycles[l].delete();
      end
      for (int l = 0; l < 8; l++) begin
        tx[l].garbage = 0;
        if (core_reset_access[l] != null) begin
          tx[l].start_now(core_reset_access[l]);
          core_reset_access[l] = null;
        end
      end
    end
    if (!hresetn) begin
      hreset_seen_low = 1;
    end else if (hreset_seen_low) begin
      hreset_seen_low = 0;
      for (int l = 0; l < 8; l++) begin
        if (hreset_access[l] != null) begin
          tx[l].start_now(hreset_access[l]);
          hreset_access[l] = null;
        end
      end
    end

    case (rdy_mode)
      0: noc_rdy <= 1;
      1: noc_rdy <= 0;
      2: noc_rdy <= (cycle % rdy_period) != 0;
      default: noc_rdy <= ($urandom % 100) < rdy_percent;
    endcase
    for (int l = 0; l < 8; l++) begin
      tx[l].step(vld, sof, data);
      lnk_vld[l] <= vld;
      lnk_sof[l] <= sof;
      lnk_data[l] <= data;
    end
    model.check_credits();
  end

  // AHB-Lite response rules
  always @(posedge hclk) begin
    if (fabric_started && hresetn && hreadyout && hresp && !(last_hresp && !last_hreadyout)) begin
      model.fail("AHB ERROR response without its first cycle");
    end
    if (hresetn) begin
      hreset_low_edges = 0;
    end else begin
      hreset_low_edges++;
    end
    // The slave's flops take the reset at the first hclk edge after hresetn falls. At power-up the
    // simulators see no falling edge, so the synchroniser itself resets at that edge, one later.
    if (hreset_low_edges >= (fabric_started ? 2 : 3) && (!hreadyout || hresp || hrdata != 0)) begin
      model.fail("AHB slave not idle (hreadyout high, OKAY, hrdata 0) during the fabric reset");
    end
    last_hresp = hresp;
    last_hreadyout = hreadyout;
  end

  // Credits at the link port, enable grants left out
  function void note_credits(int link, int count);
    int granted;
    if (count == 0 || !model.measure || model.in_reset) begin
      return;
    end
    granted = count - (model.grant_skip[link] < count ? model.grant_skip[link] : count);
    for (int k = 0; k < granted; k++) begin
      credit_cycles[link].push_back(cycle);
    end
    pair_strobes(link);
  endfunction

  // Pair each release with the next credit of its link, in order
  function void pair_strobes(int link);
    longint strobe;
    longint credit;
    while (strobe_cycles[link].size() > 0 && credit_cycles[link].size() > 0) begin
      strobe = strobe_cycles[link].pop_front();
      credit = credit_cycles[link].pop_front();
      if (strobe >= 0) begin
        strobe_to_credit_samples++;
        if (int'(credit - strobe) > worst_strobe_to_credit) begin
          worst_strobe_to_credit = int'(credit - strobe);
        end
      end
    end
  endfunction

  // Measure every reset that the bench applies, from its port, ignoring the settling at time 0
  always @(negedge core_rst_n) begin
    core_reset_fall_ns = $realtime;
  end

  always @(posedge core_rst_n) begin
    if ($realtime != 0) begin
      core_reset_ended($realtime - core_reset_fall_ns);
    end
  end

  always @(negedge hresetn) begin
    hreset_fall_ns = $realtime;
  end

  always @(posedge hresetn) begin
    if ($realtime != 0) begin
      hreset_ended($realtime - hreset_fall_ns);
    end
  end

  function void core_reset_ended(realtime length);
    core_reset_rise_ns = $realtime;
    core_resets++;
    if (length < shortest_core_reset_ns) begin
      shortest_core_reset_ns = length;
    end
    if (length < real'(CORE_RESET_CORE_CYCLES) * period_ns - 0.001) begin
      model.fail($sformatf("core_rst_n held for %0.3f ns, below its minimum of %0d cycles", length, CORE_RESET_CORE_CYCLES));
    end else if (length < real'(CORE_RESET_CORE_CYCLES + 1) * period_ns - 0.001) begin
      core_resets_at_minimum++;
    end
  endfunction

  function void hreset_ended(realtime length);
    hreset_rise_ns = $realtime;
    fabric_started = 1;
    hresets++;
    if (length < shortest_hreset_ns) begin
      shortest_hreset_ns = length;
    end
    if (length < HRESET_NS - 0.001) begin
      model.fail($sformatf("hresetn held for %0.3f ns, below its minimum of %0d hclk cycles", length, HRESET_HCLK_CYCLES));
    end else if (length < HRESET_NS + HCLK_PERIOD_NS - 0.001) begin
      hresets_at_minimum++;
    end
  endfunction

  // Reporting
  function void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic finish_run();
    progress($sformatf("resets applied: core_rst_n %0d times (%0d at its minimum, shortest %0.2f ns), hresetn %0d times (%0d at its minimum, shortest %0.2f ns)",
                       core_resets, core_resets_at_minimum, shortest_core_reset_ns, hresets, hresets_at_minimum, shortest_hreset_ns));
    if (model.errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // AHB-Lite master, one transfer at a time
  // Drive 100 ps after the edge, so no flop of the slave races the bench
  task automatic ahb_start(bit write, logic [11:0] addr, logic [2:0] size = 3'd2);
    #0.1;
    hsel = 1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  task automatic ahb_finish(logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge hclk);
    while (!hready) begin
      @(posedge hclk);
    end
    #0.1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    @(posedge hclk);
    while (!hreadyout && waits < 2000) begin
      waits++;
      @(posedge hclk);
    end
    if (waits >= 2000) begin
      model.fail("AHB transfer never completed");
    end
    data_phase_cycles = waits + 1;
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(posedge hclk);
    ahb_start(write, addr);
    ahb_finish(wdata, rdata, error);
  endtask

  // A write and two STATUS reads back to back, each address phase sampled at the edge that ends
  // the data phase before it, with no wait state expected
  task automatic ahb_write_then_status(logic [11:0] addr, logic [31:0] wdata, output logic [31:0] first,
                                       output logic [31:0] second, output bit stalled);
    @(posedge hclk);
    ahb_start(1, addr);
    @(posedge hclk);
    stalled = !hready;
    #0.1;
    hwdata = wdata;
    haddr = ADDR_STATUS;
    hwrite = 0;
    @(posedge hclk);
    stalled |= !hreadyout || hresp;
    #0.1;
    hwdata = 0;
    @(posedge hclk);
    stalled |= !hreadyout || hresp;
    first = hrdata;
    #0.1;
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
    stalled |= !hreadyout || hresp;
    second = hrdata;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, addr, wdata, rdata, error);
    if (error) begin
      model.fail("AHB write got ERROR");
    end
    if (error) begin
      model.fail($sformatf("AHB write to %03h got ERROR", addr));
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    ahb_access(0, addr, 0, rdata, error);
    if (error) begin
      model.fail($sformatf("AHB read of %03h got ERROR", addr));
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    ahb_read(addr, rdata);
    if ((rdata & mask) != (value & mask)) begin
      model.fail($sformatf("%s: read %03h = %08h, expected %08h under mask %08h", what, addr, rdata, value, mask));
    end
  endtask

  // Wait for the configuration transfer to finish
  task automatic wait_transfer();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] && polls < 200);
    if (polls >= 200) begin
      model.fail("configuration transfer stays busy");
    end
  endtask

  task automatic cfg_write(logic [11:0] addr, logic [31:0] value);
    ahb_write(addr, value);
    case (addr)
      ADDR_POOL: reg_pool = (value[7:0] == 0 || value[7:0] > 128) ? 128 : int'(value[7:0]);
      ADDR_START: reg_start = int'(value[11:0]);
      default: ;
    endcase
    wait_transfer();
  endtask

  // Change enables and stripe mask; the transmitters follow. A link is taken down before its
  // enable is cleared, and the flit it was sending goes out again after the enable.
  task automatic set_ctrl(logic [7:0] enable, logic [7:0] stripe);
    logic [7:0] rising;
    logic [7:0] falling;
    rising = enable & ~reg_enable;
    falling = reg_enable & ~enable;
    if (need_start && enable != 0) begin
      model.set_start(longint'(reg_start));
      need_start = 0;
    end
    for (int l = 0; l < 8; l++) begin
      if (falling[l]) begin
        tx[l].link_down(1);
      end
      if (rising[l]) begin
        model.enable_link(l, reg_pool);
      end
    end
    ahb_write(ADDR_CTRL, {16'h0, stripe, enable});
    reg_enable = enable;
    reg_stripe = stripe;
    wait_transfer();
    wait_cycles(8);
    for (int l = 0; l < 8; l++) begin
      if (falling[l]) begin
        model.disable_link(l);
      end
      if (rising[l]) begin
        tx[l].stop = 0;
      end
    end
  endtask

  // Enable one link and return the first count on its credit port, 0 if none came
  task automatic enable_grant(int link, logic [7:0] stripe, output int grant);
    longint start;
    grant_first[link] = 0;
    grant_watch[link] = 1;
    set_ctrl(reg_enable | (8'h1 << link), stripe);
    start = cycle;
    while (grant_watch[link] && cycle - start < 300) begin
      wait_cycles(1);
    end
    grant_watch[link] = 0;
    grant = grant_first[link];
  endtask

  // Poll STATUS until the fabric sees the core out of reset
  task automatic wait_core_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (polls >= 200) begin
      model.fail("STATUS[1] stays set after the core reset");
    end
  endtask

  // Stream generation, flit n on link stripe_links[(n - base) mod size]
  function int link_of(longint abs_seq);
    longint size;
    int index;
    int chosen;
    size = longint'(stripe_links.size());
    index = int'((abs_seq - stripe_base) % size);
    chosen = stripe_links[index];
    return chosen;
  endfunction

  function void stripe_all();
    stripe_links.delete();
    for (int l = 0; l < 8; l++) begin
      stripe_links.push_back(l);
    end
    stripe_base = 0;
  endfunction

  function rsq_flit new_flit(longint abs_seq);
    rsq_flit flit;
    int link;
    link = link_of(abs_seq);
    flit = new(abs_seq, link);
    model.plan_add(flit);
    return flit;
  endfunction

  function void send(rsq_flit flit);
    tx[flit.link].queue.push_back(flit);
  endfunction

  function void send_stream(int count, longint not_before);
    rsq_flit flit;
    for (int i = 0; i < count; i++) begin
      flit = new_flit(next_gen);
      flit.not_before = not_before;
      send(flit);
      next_gen++;
    end
  endfunction

  function bit links_idle();
    for (int l = 0; l < 8; l++) begin
      if (tx[l].busy() && !tx[l].stop) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Wait until every planned flit has left and the stream is quiet
  task automatic wait_drained(int limit);
    longint start;
    longint quiet_from;
    longint last_handshakes;
    start = cycle;
    while (!links_idle() && cycle - start < limit) begin
      wait_cycles(16);
    end
    while (model.must_pending() != 0 && cycle - start < limit) begin
      wait_cycles(16);
    end
    quiet_from = cycle;
    last_handshakes = handshakes;
    while (cycle - quiet_from < 96 && cycle - start < limit) begin
      wait_cycles(1);
      if (handshakes != last_handshakes || !noc_rdy) begin
        quiet_from = cycle;
        last_handshakes = handshakes;
      end
    end
    if (cycle - start >= limit) begin
      model.fail($sformatf("stream did not drain within %0d cycles (%0d flits still due)", limit, model.must_pending()));
    end
  endtask

  // Read every counter and compare with the model
  task automatic check_counters(string what);
    logic [31:0] value;
    int low;
    int high;
    for (int l = 0; l < 8; l++) begin
      for (int t = 0; t < COUNTER_TYPES; t++) begin
        ahb_read(12'h100 + 12'(32 * l) + 12'(4 * t), value);
        if (data_phase_cycles > COUNTER_READ_HCLK_CYCLES) begin
          model.fail($sformatf("%s: counter read data phase took %0d hclk cycles", what, data_phase_cycles));
        end
        low = model.count_low[l][t];
        high = model.count_high[l][t];
        if (int'(value[15:0]) < low || int'(value[15:0]) > high) begin
          model.fail($sformatf("%s: counter of link %0d type %0d reads %0d, expected %0d to %0d", what, l, t, value[15:0], low, high));
        end
      end
    end
    ahb_read(ADDR_GAPS, value);
    if (int'(value[15:0]) != model.gap_marks) begin
      model.fail($sformatf("%s: GAPS reads %0d, %0d flits carried the gap mark", what, value[15:0], model.gap_marks));
    end
    ahb_read(ADDR_DISCARDS, value);
    if (int'(value[15:0]) != model.discards) begin
      model.fail($sformatf("%s: DISCARDS reads %0d, model %0d", what, value[15:0], model.discards));
    end
  endtask

  // Drain, account for what was discarded, check counters and credits
  task automatic settle(string what);
    wait_drained(60000);
    model.settle_drained();
    check_counters(what);
    progress($sformatf("%s checked (%0d releases, %0d gaps, %0d discards, %0d errors so far)", what, model.releases, model.gap_marks, model.discards, model.errors));
  endtask

  task automatic expect_gaps_discards(int gaps, int discards, string what);
    if (model.gap_marks != gaps || model.discards != discards) begin
      model.fail($sformatf("%s: %0d gaps and %0d discards, expected %0d and %0d", what, model.gap_marks, model.discards, gaps, discards));
    end
  endtask

  // Resets at their minimum length
  // The cycle process asserts core_rst_n after the next core_clk edge and releases it
  // exactly CORE_RESET_CORE_CYCLES edges later, or at the first edge after a later request.
  task automatic core_reset_assert_now();
    core_assert_request = 1;
    wait (core_assert_request == 0);
  endtask

  task automatic core_reset_release_after_minimum();
    core_release_request = 1;
    wait (core_release_request == 0);
    reg_enable = 0;
    need_start = 1;
  endtask

  task automatic core_reset_pulse(bit with_garbage);
    core_reset_assert_now();
    for (int l = 0; l < 8; l++) begin
      tx[l].garbage = with_garbage;
    end
    core_reset_release_after_minimum();
  endtask

  // Assert hresetn now, and release it 0.1 ns after the first hclk edge at least
  // HRESET_NS after the assertion, so that an access can follow in the first cycle.
  task automatic fabric_reset_assert_now();
    #0.1 hresetn = 0;
    hreset_asserted_ns = $realtime;
  endtask

  task automatic fabric_reset_release_after_minimum();
    while ($realtime - hreset_asserted_ns < HRESET_NS - 0.1005) begin
      @(posedge hclk);
    end
    #0.1 hresetn = 1;
  endtask

  // Fabric reset; the first AHB address phase goes out in the first cycle after it
  task automatic hreset_pulse(bit first_write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(posedge hclk);
    fabric_reset_assert_now();
    fabric_reset_release_after_minimum();
    ahb_start(first_write, addr);
    ahb_finish(wdata, rdata, error);
    reg_enable = 0;
    reg_stripe = 8'hFF;
    reg_pool = 128;
    reg_start = 0;
  endtask

  // The slave still ignores a transfer in the first cycle after its reset
  function void expect_ignored(logic [31:0] rdata, bit error, string what);
    if (error || rdata != 0) begin
      model.fail($sformatf("%s: access in the first cycle after the fabric reset gave %s %08h, expected OKAY 0", what, error ? "ERROR" : "OKAY", rdata));
    end
  endfunction

  // Defaults after a fabric reset in every field
  task automatic expect_defaults(string what);
    expect_read(ADDR_CTRL, 32'hFFFF, 32'h0000_FF00, what);
    expect_read(ADDR_POOL, 32'hFF, 32'h80, what);
    expect_read(ADDR_TIMEOUT, 32'hFFFF, 32'h400, what);
    expect_read(ADDR_START, 32'hFFF, 32'h0, what);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    hresetn = 0;
    core_assert_cycle = 0;
    model.core_reset_begin();
    wait_cycles(CORE_RESET_CORE_CYCLES);
    @(posedge hclk);
    #0.1 hresetn = 1;
    core_release_request = 1;
    wait (core_release_request == 0);
    reg_enable = 0;
    reg_stripe = 8'hFF;
    reg_pool = 128;
    reg_start = 0;
    need_start = 1;
    wait_hclk(4);
  endtask

  task automatic setup(int pool, int timeout, longint start);
    cfg_write(ADDR_POOL, pool);
    cfg_write(ADDR_TIMEOUT, timeout);
    cfg_write(ADDR_START, start[11:0]);

    // without a core reset the merge keeps its place in the stream
    next_gen = need_start ? start : model.next_abs;
    stripe_all();
    stripe_base = next_gen;
    set_ctrl(8'hFF, 8'hFF);
  endtask

  // Release count over a window of steady traffic
  task automatic measure_rate(int window, output real per_kcycle, output longint from_cycle);
    longint first;
    first = handshakes;
    from_cycle = cycle;
    wait_cycles(window);
    per_kcycle = real'(handshakes - first) * 1000.0 / real'(window);
  endtask

  // ----------------------------------------------------------------------
  // workload: isolated flits for latency, then all links at full rate

  task automatic test_workload();
    rsq_flit flit;
    real rate;
    longint from_cycle;
    longint to_cycle;
    power_up();
    model.measure = 1;
    setup(128, 'h400, 0);
    wait_cycles(40);

    // isolated flits into an idle block
    progress("isolated flits into an idle block");
    for (int i = 0; i < 16; i++) begin
      flit = new_flit(next_gen);
      send(flit);
      next_gen++;
      while (!flit.released && cycle < WATCHDOG_CYCLES) begin
        wait_cycles(1);
      end
      wait_cycles(7);
    end

    // sustained traffic, links staggered by one cycle
    progress("sustained traffic on all eight links");
    for (int l = 0; l < 8; l++) begin
      tx[l].idle_random = 0;
    end
    for (int i = 0; i < 8400; i++) begin
      flit = new_flit(next_gen);
      flit.not_before = cycle + 2 + flit.link;
      send(flit);
      next_gen++;
    end
    wait_cycles(400);
    measure_rate(9000, rate, from_cycle);
    to_cycle = cycle;
    $display("FIGURE flits_per_kcycle %0.1f", rate);
    $display("FIGURE workload_from_ns %0.1f", real'(from_cycle) * period_ns);
    $display("FIGURE workload_to_ns %0.1f", real'(to_cycle) * period_ns);
    settle("workload");
    $display("FIGURE beat_to_release_cycles %0d", model.worst_beat_to_release);
    $display("FIGURE inferred_release_to_credit_cycles %0d", worst_strobe_to_credit);
    $display("FIGURE handshake_to_credit_cycles %0d", model.worst_release_to_credit);
    progress($sformatf("%0d latency samples, %0d strobe to credit samples, %0d handshake to credit samples",
                       model.beat_to_release_samples, strobe_to_credit_samples, model.release_to_credit_samples));
    if (rate < 888.0) begin
      model.fail($sformatf("sustained rate %0.1f flits per 1000 cycles, below 888", rate));
    end
    if (model.beat_to_release_samples == 0 || model.worst_beat_to_release > 12) begin
      model.fail($sformatf("beat to release %0d cycles over %0d samples, limit 12", model.worst_beat_to_release, model.beat_to_release_samples));
    end

    // the strobe inferred from the link side and from the NoC side must agree
    if (model.worst_beat_to_release != BEAT_TO_STROBE_CYCLES + STROBE_TO_VALID_CYCLES) begin
      model.fail($sformatf("beat to release %0d cycles, not the %0d of the latency table, so the strobe at the rel pin cannot be inferred",
                           model.worst_beat_to_release, BEAT_TO_STROBE_CYCLES + STROBE_TO_VALID_CYCLES));
    end
    if (strobe_to_credit_samples < 100 || worst_strobe_to_credit > RELEASE_TO_CREDIT_LIMIT) begin
      model.fail($sformatf("release to credit at the partition port %0d cycles over %0d samples, limit %0d",
                           worst_strobe_to_credit, strobe_to_credit_samples, RELEASE_TO_CREDIT_LIMIT));
    end
    expect_gaps_discards(0, 0, "workload");
  endtask

  // ----------------------------------------------------------------------
  // idle: links enabled and trained, no traffic

  task automatic test_idle();
    longint from_cycle;
    power_up();
    setup(128, 'h400, 0);
    send_stream(64, 0);
    settle("training traffic");
    for (int l = 0; l < 8; l++) begin
      tx[l].idle_random = 0;
    end
    wait_cycles(200);
    from_cycle = cycle;
    progress("idle window");
    wait_cycles(5000);
    $display("FIGURE idle_from_ns %0.1f", real'(from_cycle) * period_ns);
    $display("FIGURE idle_to_ns %0.1f", real'(cycle) * period_ns);
    if (model.releases != 64) begin
      model.fail("flits released during the idle window");
    end
  endtask

  // ----------------------------------------------------------------------
  // flow: backpressure, drain after a stall, full link with a pool change

  // One link alone keeps at least three releases in every five cycles (three consecutive strobes, the
  // refill five cycles after the first). The bound of at most three is only reported.
  localparam int BACKLOG_FLITS = 30;

  function void check_backlog_rate();
    int span;
    int slow;
    int fast;
    slow = 0;
    fast = 0;
    for (int l = 0; l < 8; l++) begin
      if (link_handshakes[l].size() != BACKLOG_FLITS) begin
        model.fail($sformatf("single_link_backlog: link %0d gave %0d handshakes, expected %0d", l, link_handshakes[l].size(), BACKLOG_FLITS));
        continue;
      end
      for (int i = 0; i + 3 < BACKLOG_FLITS; i++) begin
        span = int'(link_handshakes[l][i + 3] - link_handshakes[l][i]);
        if (span > 5) begin
          slow++;
          if (slow <= 8) begin
            model.fail($sformatf("single_link_backlog: link %0d handshakes %0d to %0d span %0d cycles, at most 5 expected", l, i, i + 3, span));
          end
        end
        if (i >= 16 && span < 5) begin
          fast++;
        end
      end
    end
    progress($sformatf("single_link_backlog: %0d spans below three in five, %0d steady spans above it", slow, fast));
  endfunction

  task automatic test_flow();
    real rate;
    longint from_cycle;
    int bubbles;
    power_up();
    setup(128, 'h400, 100);

    // backpressure_one_in_100: ready low one cycle in 100
    progress("backpressure_one_in_100");
    rdy_mode = 2;
    rdy_period = 100;
    send_stream(4400, cycle + 2);
    wait_cycles(400);
    measure_rate(3600, rate, from_cycle);
    $display("FIGURE backpressure_flits_per_kcycle %0.1f", rate);
    if (rate < 888.0) begin
      model.fail($sformatf("backpressure_one_in_100: %0.1f flits per 1000 cycles, below 888", rate));
    end
    rdy_mode = 0;
    settle("backpressure_one_in_100");

    // random_ready: ready high 60% of cycles
    progress("random_ready");
    rdy_mode = 3;
    rdy_percent = 60;
    send_stream(800, cycle + 2);
    wait_cycles(1200);
    rdy_mode = 0;
    settle("random_ready");

    // drain_after_stall: 500 stalled cycles, then a handshake in every cycle
    progress("drain_after_stall");
    rdy_mode = 1;
    send_stream(1000, cycle + 2);
    wait_cycles(500);
    rdy_mode = 0;
    wait (noc_rdy == 1);
    @(posedge core_clk);
    bubbles = 0;
    for (int i = 0; i < 400; i++) begin
      longint seen;
      seen = handshakes;
      @(posedge core_clk);
      if (handshakes == seen) begin
        bubbles++;
      end
    end
    $display("FIGURE drain_bubbles %0d", bubbles);
    if (bubbles != 0) begin
      model.fail($sformatf("drain_after_stall: %0d cycles without a handshake in the first 400 after the stall", bubbles));
    end
    settle("drain_after_stall");

    // single_link_backlog: each link in turn drains a backlog alone, three strobes in every five cycles
    progress("single_link_backlog");
    rdy_mode = 1;
    for (int l = 0; l < 8; l++) begin
      link_handshakes[l].delete();
      for (int i = 0; i < BACKLOG_FLITS; i++) begin
        rsq_flit flit;
        flit = new(next_gen, l);
        model.plan_add(flit);
        send(flit);
        next_gen++;
      end
    end
    while (!links_idle() && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(8);
    end
    wait_cycles(40);
    record_links = 1;
    rdy_mode = 0;
    settle("single_link_backlog");
    record_links = 0;
    check_backlog_rate();

    // full_link_pool_change: fill link 3, disable, shrink the pool, enable
    progress("full_link_pool_change");
    rdy_mode = 1;
    send_stream(1100, cycle + 2);
    while (!(model.credits[3] == 0 && model.held[3] >= 120) && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(8);
    end
    progress($sformatf("link 3 holds %0d flits", model.held[3]));
    set_ctrl(8'hF7, 8'hFF);
    cfg_write(ADDR_POOL, 64);
    set_ctrl(8'hFF, 8'hFF);
    wait_cycles(300);
    rdy_mode = 0;
    wait_cycles(300);
    set_ctrl(8'hF7, 8'hFF);
    cfg_write(ADDR_POOL, 100);
    set_ctrl(8'hFF, 8'hFF);
    settle("full_link_pool_change");
    expect_gaps_discards(0, 0, "full_link_pool_change");
    if (model.count_high[3][CNT_OVF] != 0) begin
      model.fail("full_link_pool_change: overflow expected");
    end
  endtask

  // ----------------------------------------------------------------------
  // errors: CRC, link sequence, framing, overflow, SEC-DED

  task automatic inject_and_send(rsq_flit flit, logic [63:0] mask, logic [63:0] value, logic [63:0] flip, string what);
    int hits_before;
    longint start;
    hits_before = rsq_sram_inject_pkg::hits;
    rsq_sram_inject_pkg::match_mask = mask;
    rsq_sram_inject_pkg::match_value = value;
    rsq_sram_inject_pkg::flip = flip;
    send(flit);
    start = cycle;
    while (rsq_sram_inject_pkg::hits == hits_before && cycle - start < 3000) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    rsq_sram_inject_pkg::match_mask = '0;
    rsq_sram_inject_pkg::flip = '0;
    if (rsq_sram_inject_pkg::hits != hits_before + 1) begin
      model.fail($sformatf("%s: %0d injected writes, expected 1", what, rsq_sram_inject_pkg::hits - hits_before));
    end
  endtask

  // Build a marked flit on the next sequence and predict its decode from the syndrome table
  function rsq_flit ecc_flit(logic [63:0] flip, bit header, logic [7:0] words);
    rsq_flit flit;
    logic [63:0] word;
    logic [63:0] decoded;
    logic [7:0] check;
    bit corrected;
    bit uncorrectable;
    flit = new_flit(next_gen);
    next_gen++;
    while (flit.tag == HEADER_MARK) begin
      flit.tag = 12'($urandom);
    end
    for (int k = 0; k < 8; k++) begin
      word = flit.payload[64*k +: 64];
      if (header) begin
        while (word[31:20] == HEADER_MARK) begin
          word[31:20] = 12'($urandom);
        end
      end else if (words[k]) begin
        word[63:40] = PAYLOAD_MARK;
      end else begin
        while (word[63:40] == PAYLOAD_MARK) begin
          word[63:40] = 24'($urandom);
        end
      end
      flit.payload[64*k +: 64] = word;
    end
    flit.expect_set = 1;
    flit.expect_payload = flit.payload;
    if (header) begin
      // The outcome of a linear code depends on the error pattern alone
      flit.tag = HEADER_MARK;
      secded_decode({32'h0, flip[31:0]}, {1'b0, flip[38:32]}, 32, decoded, corrected, uncorrectable);
      if (decoded != 0 && !uncorrectable) begin
        model.fail($sformatf("ecc_sweep: header flip %010h is miscorrected, not a useful case", flip));
      end
      flit.hdr_cor = corrected;
      flit.hdr_unc = uncorrectable;
      if (uncorrectable) begin
        flit.fate = FATE_NEVER;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        word = flit.payload[64*k +: 64];
        check = secded_check(word, 64);
        secded_decode(words[k] ? word ^ flip : word, check, 64, decoded, corrected, uncorrectable);
        flit.expect_payload[64*k +: 64] = decoded;
        flit.pay_cor |= corrected;
        flit.pay_unc |= uncorrectable;
      end
    end
    return flit;
  endfunction

  // One flit on each link with the same stored error in every marked word
  task automatic ecc_round(logic [63:0] flip, bit header, logic [7:0] words = 8'hFF);
    int hits_before;
    int expected;
    longint start;
    hits_before = rsq_sram_inject_pkg::hits;
    expected = header ? 8 : 8 * $countones(words);
    rsq_sram_inject_pkg::match_mask = header ? 64'h0000_0000_FFF0_0000 : 64'hFFFF_FF00_0000_0000;
    rsq_sram_inject_pkg::match_value = header ? {32'h0, HEADER_MARK, 20'h0} : {PAYLOAD_MARK, 40'h0};
    rsq_sram_inject_pkg::flip = flip;
    for (int l = 0; l < 8; l++) begin
      send(ecc_flit(flip, header, words));
    end
    start = cycle;
    while (rsq_sram_inject_pkg::hits < hits_before + expected && cycle - start < 600) begin
      wait_cycles(1);
    end
    wait_cycles(2);
    rsq_sram_inject_pkg::match_mask = '0;
    rsq_sram_inject_pkg::flip = '0;
    if (rsq_sram_inject_pkg::hits != hits_before + expected) begin
      model.fail($sformatf("ecc_sweep %s flip %016h in words %02h: %0d injected writes, expected %0d", header ? "header" : "payload", flip, words, rsq_sram_inject_pkg::hits - hits_before, expected));
    end
  endtask

  // Three payload bits whose syndrome is out of range (0), a data position (1) or a check position (2)
  function logic [63:0] triple_flip(int kind);
    int a;
    int b;
    int c;
    int syndrome;
    bit found;
    found = 0;
    while (!found) begin
      a = $urandom % 64;
      b = $urandom % 64;
      c = $urandom % 64;
      syndrome = secded_position(a) ^ secded_position(b) ^ secded_position(c);
      if (a != b && b != c && a != c) begin
        case (kind)
          0: found = syndrome > 71;
          1: found = syndrome <= 71 && (syndrome & (syndrome - 1)) != 0;
          default: found = syndrome != 0 && (syndrome & (syndrome - 1)) == 0;
        endcase
      end
    end
    return (64'h1 << a) | (64'h1 << b) | (64'h1 << c);
  endfunction

  // Two payload bits whose syndrome is the position of data bit j
  function logic [63:0] double_flip(int j);
    for (int a = 0; a < 64; a++) begin
      for (int b = a + 1; b < 64; b++) begin
        if (a != j && b != j && (secded_position(a) ^ secded_position(b)) == secded_position(j)) begin
          return (64'h1 << a) | (64'h1 << b);
        end
      end
    end
    model.fail($sformatf("ecc_sweep: no double error points at data bit %0d", j));
    return 64'h3;
  endfunction

  task automatic ecc_sweep();
    wait_drained(20000);
    stripe_all();
    stripe_base = next_gen;

    progress("ecc_sweep: single payload bit, every position of every word on every link");
    for (int b = 0; b < 64; b++) begin
      ecc_round(64'h1 << b, 0);
    end

    progress("ecc_sweep: double and triple payload bits");
    ecc_round(64'h3, 0);
    ecc_round((64'h1 << 5) | (64'h1 << 63), 0);
    ecc_round((64'h1 << 62) | (64'h1 << 63), 0);
    ecc_round((64'h1 << 31) | (64'h1 << 32), 0);
    ecc_round((64'h1 << 7) | (64'h1 << 40), 0);
    for (int r = 0; r < 3; r++) begin
      ecc_round(triple_flip(r), 0);
      ecc_round(triple_flip(r), 0);
    end

    // a double error whose syndrome points at a data bit must not flip it
    progress("ecc_sweep: double payload bits whose syndrome is each data position");
    for (int j = 0; j < 64; j++) begin
      ecc_round(double_flip(j), 0);
    end

    progress("ecc_sweep: single header bit, every data and check position on every link");
    for (int b = 0; b < 39; b++) begin
      ecc_round(64'h1 << b, 1);
    end

    // a double header upset loses the flit on every link, and the stream skips the gap
    progress("ecc_sweep: double header bits");
    ecc_round(64'h3, 1);
    send_stream(8, 0);
    ecc_round((64'h1 << 32) | (64'h1 << 38), 1);
    send_stream(8, 0);
    ecc_round((64'h1 << 5) | (64'h1 << 36), 1);
    send_stream(8, 0);

    // each head counts once on its own link, whichever single word holds the error
    progress("ecc_sweep: single and double payload bits in one word alone");
    for (int k = 0; k < 8; k++) begin
      ecc_round(64'h1 << (8 * k + 3), 0, 8'h1 << k);
      ecc_round(64'h3 << (8 * k + 1), 0, 8'h1 << k);
    end
  endtask

  // counter_read_while_counting: stray beats on link 6 in every cycle while its CRC counter is
  // read; each read lies between the counts at its start and its end, and the reads rise
  localparam int COUNT_LAG_CYCLES = 8;

  task automatic counter_read_while_counting();
    logic [31:0] rdata;
    int low;
    int high;
    int previous;
    progress("counter_read_while_counting");
    wait_drained(20000);
    tx[6].stray_beats = 300;
    wait_cycles(20);
    previous = -1;
    for (int i = 0; i < 6; i++) begin
      low = model.count_low[6][CNT_CRC] - COUNT_LAG_CYCLES;
      ahb_read(12'h100 + 12'(32 * 6) + 12'(4 * CNT_CRC), rdata);
      high = model.count_high[6][CNT_CRC];
      if (int'(rdata[15:0]) < low || int'(rdata[15:0]) > high || int'(rdata[15:0]) <= previous) begin
        model.fail($sformatf("counter_read_while_counting: read %0d, expected %0d to %0d and above %0d", rdata[15:0], low, high, previous));
      end
      previous = int'(rdata[15:0]);
      wait_cycles(20);
    end
    while (tx[6].stray_beats > 0) begin
      wait_cycles(8);
    end
    wait_cycles(20);
    check_counters("counter_read_while_counting");
  endtask

  task automatic test_errors();
    rsq_flit flit;
    rsq_flit attempt;
    rsq_flit attempts[8];
    int gaps_before;
    int discards_before;
    int hits_before;
    power_up();
    setup(128, 0, 0);
    send_stream(40, 0);

    // crc_replay: bad CRC, replayed with the same link sequence
    progress("crc_replay");
    flit = new_flit(next_gen);
    attempt = flit.copy();
    attempt.bad_crc = 1;
    send(attempt);
    flit.lseq_mode = 1;
    send(flit);
    next_gen++;
    send_stream(20, 0);

    // crc_replay_every_link: the same on each link in turn
    progress("crc_replay_every_link");
    for (int l = 0; l < 8; l++) begin
      flit = new_flit(next_gen);
      attempt = flit.copy();
      attempt.bad_crc = 1;
      send(attempt);
      flit.lseq_mode = 1;
      send(flit);
      next_gen++;
    end
    send_stream(20, 0);

    // crc_lost: bad CRC and no replay; the next flit of the link has a sequence error
    progress("crc_lost");
    flit = new_flit(next_gen);
    flit.bad_crc = 1;
    flit.fate = FATE_NEVER;
    send(flit);
    next_gen++;
    send_stream(20, 0);

    // lseq_skip and lseq_repeat
    progress("lseq_skip and lseq_repeat");
    flit = new_flit(next_gen);
    flit.lseq_mode = 2;
    send(flit);
    next_gen++;
    send_stream(9, 0);
    flit = new_flit(next_gen);
    flit.lseq_mode = 1;
    send(flit);
    next_gen++;
    send_stream(20, 0);

    // framing_abandon: sof at beat 4 restarts the flit
    progress("framing_abandon");
    flit = new_flit(next_gen);
    attempt = flit.copy();
    attempt.abandon_at = 4;
    send(attempt);
    flit.lseq_mode = 1;
    send(flit);
    next_gen++;
    send_stream(20, 0);

    // framing_stray: a beat with no flit in progress and no sof
    progress("framing_stray");
    wait_drained(20000);
    tx[6].stray_beats = 1;
    wait_cycles(4);
    send_stream(20, 0);
    settle("crc_lseq_framing");
    counter_read_while_counting();

    // overflow: every link with a pool of one, a flit started without a credit and dropped without any write
    progress("overflow on every link");
    cfg_write(ADDR_POOL, 1);
    set_ctrl(8'h00, 8'hFF);
    set_ctrl(8'hFF, 8'hFF);
    cfg_write(ADDR_POOL, 128);
    stripe_all();
    stripe_base = next_gen;
    send_stream(8, 0);
    for (int l = 0; l < 8; l++) begin
      flit = new_flit(next_gen + l);
      attempts[l] = flit.copy();
      attempts[l].payload = {8{OVERFLOW_WORD}};
      attempts[l].force_start = 1;
      attempts[l].fate = FATE_NEVER;
      tx[l].queue.push_back(attempts[l]);
      flit.lseq_mode = 1;
      tx[l].queue.push_back(flit);
    end
    next_gen += 8;
    hits_before = rsq_sram_inject_pkg::hits;
    rsq_sram_inject_pkg::match_mask = '1;
    rsq_sram_inject_pkg::match_value = OVERFLOW_WORD;
    rsq_sram_inject_pkg::flip = '0;
    send_stream(30, 0);
    settle("overflow");
    rsq_sram_inject_pkg::match_mask = '0;
    if (rsq_sram_inject_pkg::hits != hits_before) begin
      model.fail($sformatf("overflow: %0d macro writes carried a word of a flit that started without a credit", rsq_sram_inject_pkg::hits - hits_before));
    end
    for (int l = 0; l < 8; l++) begin
      if (attempts[l].had_credit) begin
        model.fail($sformatf("overflow: the extra flit on link %0d found a credit, so no overflow was provoked", l));
      end
    end
    set_ctrl(8'h00, 8'hFF);
    set_ctrl(8'hFF, 8'hFF);

    // lseq_after_enable: the first flit after an enable sets the expected link sequence, so a
    // jump of two on every link counts nothing
    progress("lseq_after_enable");
    for (int l = 0; l < 8; l++) begin
      flit = new_flit(next_gen);
      flit.lseq_mode = 2;
      send(flit);
      next_gen++;
    end
    send_stream(16, 0);

    // ecc_payload_single, ecc_payload_double, ecc_header_single
    progress("ecc_payload_single");
    flit = new_flit(next_gen);
    next_gen++;
    flit.pay_cor = 1;
    inject_and_send(flit, '1, flit.payload[64*3 +: 64], 64'h0000_0400_0000_0000, "ecc_payload_single");
    send_stream(10, 0);
    progress("ecc_payload_double");
    flit = new_flit(next_gen);
    next_gen++;
    flit.pay_unc = 1;
    flit.unc_word = 6;
    inject_and_send(flit, '1, flit.payload[64*6 +: 64], 64'h0000_0000_0081_0000, "ecc_payload_double");
    send_stream(10, 0);
    progress("ecc_header_single");
    flit = new_flit(next_gen);
    next_gen++;
    flit.hdr_cor = 1;
    inject_and_send(flit, 64'hFFF0_0FFF, {32'h0, flit.tag, 8'h0, flit.abs_seq[11:0]}, 64'h0020_0000, "ecc_header_single");
    send_stream(10, 0);

    // ecc_header_double: two upsets make the stored sequence read three ahead
    progress("ecc_header_double");
    while (next_gen[1:0] != 0) begin
      send_stream(1, 0);
    end
    flit = new_flit(next_gen);
    next_gen++;
    flit.hdr_unc = 1;
    flit.fate = FATE_NEVER;
    inject_and_send(flit, 64'hFFF0_0FFF, {32'h0, flit.tag, 8'h0, flit.abs_seq[11:0]}, 64'h3, "ecc_header_double");
    send_stream(20, 0);
    settle("ecc");
    expect_gaps_discards(2, 1, "errors");

    // ecc_sweep: every bit of every payload word and header on every link
    gaps_before = model.gap_marks;
    discards_before = model.discards;
    ecc_sweep();
    settle("ecc_sweep");
    expect_gaps_discards(gaps_before + 3, discards_before + 24, "ecc_sweep");
  endtask

  // ----------------------------------------------------------------------
  // gaps: missing, late, duplicate and stale flits

  task automatic test_gaps();
    rsq_flit flit;
    rsq_flit late;
    rsq_flit dup;
    longint hold;
    int gaps_before;
    int discards_before;
    int jumps[$];
    int behind[$];
    logic [31:0] rdata;
    jumps = '{1, 2, 3, 5, 9, 17, 33, 65, 129, 257, 513, 1025, 1537, 2046, 2047};
    behind = '{1, 2, 5, 100, 1000, 1500, 2047, 2048};
    power_up();
    setup(128, 0, 4000);
    send_stream(40, 0);

    // missing_single, missing_run and missing_wrap across 4095 to 0
    progress("missing_single");
    next_gen++;
    send_stream(30, 0);
    progress("missing_run");
    next_gen += 3;
    send_stream(30, 0);
    progress("missing_wrap");
    while (next_gen % 4096 != 4095) begin
      send_stream(1, 0);
    end
    next_gen += 2;
    send_stream(30, 0);

    // duplicate_replay: a replayed copy right behind its original
    progress("duplicate_replay");
    flit = new_flit(next_gen);
    next_gen++;
    send(flit);
    dup = flit.copy();
    dup.fate = FATE_NEVER;
    send(dup);
    send_stream(30, 0);

    // duplicate_late: a copy of a flit forty flits back
    progress("duplicate_late");
    dup = flit.copy();
    dup.fate = FATE_NEVER;
    send_stream(40, 0);
    send(dup);
    send_stream(30, 0);
    settle("missing_and_duplicate");
    expect_gaps_discards(3, 2, "missing_and_duplicate");

    // same_sequence_two_links: a copy on a lower-numbered link in the same cycle wins
    progress("same_sequence_two_links");
    while (link_of(next_gen) != 5) begin
      send_stream(1, 0);
    end
    wait_drained(20000);
    flit = new_flit(next_gen);
    next_gen++;
    flit.not_before = cycle + 20;
    dup = flit.copy();
    dup.fate = FATE_MAY;
    dup.not_before = flit.not_before;
    tx[2].queue.push_back(dup);
    send(flit);
    send_stream(30, flit.not_before + 10);
    settle("same_sequence_two_links");
    if (!dup.released) begin
      model.fail("same_sequence_two_links: the copy on link 2 was not the one released");
    end
    expect_gaps_discards(3, 3, "same_sequence_two_links");

    // same_sequence_after_skip: the flit before is missing and the skip lands on a sequence that
    // two links show; the lower-numbered link is released and the other copy discarded
    progress("same_sequence_after_skip");
    while (link_of(next_gen) != 4) begin
      send_stream(1, 0);
    end
    wait_drained(20000);
    next_gen++;
    flit = new_flit(next_gen);
    next_gen++;
    flit.not_before = cycle + 20;
    dup = flit.copy();
    dup.fate = FATE_MAY;
    dup.not_before = flit.not_before;
    tx[2].queue.push_back(dup);
    send(flit);
    send_stream(30, flit.not_before + 10);
    settle("same_sequence_after_skip");
    if (!dup.released) begin
      model.fail("same_sequence_after_skip: the copy on link 2 was not the one released");
    end
    expect_gaps_discards(4, 4, "same_sequence_after_skip");

    // discard_during_stall: with noc_rdy low and the queue full, a stale head on link 7 is still
    // discarded and counted and returns its credit, while the flit on the NoC port holds
    progress("discard_during_stall");
    stripe_links.delete();
    for (int l = 0; l < 7; l++) begin
      stripe_links.push_back(l);
    end
    stripe_base = next_gen;
    rdy_mode = 1;
    send_stream(40, 0);
    while (!links_idle() && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(8);
    end
    wait_cycles(40);
    ahb_read(ADDR_DISCARDS, rdata);
    discards_before = int'(rdata[15:0]);
    dup = new(next_gen - 500, 7);
    dup.fate = FATE_NEVER;
    send(dup);
    wait_cycles(80);
    ahb_read(ADDR_DISCARDS, rdata);
    if (int'(rdata[15:0]) != discards_before + 1 || noc_rdy) begin
      model.fail($sformatf("discard_during_stall: DISCARDS %0d, expected %0d while noc_rdy is low", rdata[15:0], discards_before + 1));
    end
    if (model.credits[7] != model.pool[7]) begin
      model.fail($sformatf("discard_during_stall: link 7 holds %0d credits after the discard, pool %0d", model.credits[7], model.pool[7]));
    end
    rdy_mode = 0;
    settle("discard_during_stall");
    expect_gaps_discards(4, 5, "discard_during_stall");
    stripe_all();
    stripe_base = next_gen;

    // gap_order_pairs: every ordered pair of links as the oldest and second oldest head after a gap
    progress("gap_order_pairs");
    gaps_before = model.gap_marks;
    discards_before = model.discards;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        int missing;
        if (a == b) begin
          continue;
        end
        missing = 0;
        while (missing == a || missing == b) begin
          missing++;
        end
        stripe_links.delete();
        stripe_links.push_back(missing);
        stripe_links.push_back(a);
        stripe_links.push_back(b);
        for (int l = 0; l < 8; l++) begin
          if (l != missing && l != a && l != b) begin
            stripe_links.push_back(l);
          end
        end
        stripe_base = next_gen;
        next_gen++;
        send_stream(15, 0);
      end
    end
    settle("gap_order_pairs");
    expect_gaps_discards(gaps_before + 56, discards_before, "gap_order_pairs");
    stripe_all();
    stripe_base = next_gen;

    // late_after_skip: timeout skip, then the late flit followed by good flits on its link
    cfg_write(ADDR_TIMEOUT, 64);
    for (int round = 0; round < 3; round++) begin
      progress($sformatf("late_after_skip round %0d", round));
      gaps_before = model.gap_marks;
      discards_before = model.discards;
      send_stream(20, 0);
      hold = cycle + 600;
      late = new_flit(next_gen);
      late.fate = FATE_NEVER;
      late.not_before = hold;
      send(late);
      next_gen++;
      send_stream(7, 0);
      send_stream(40 + round * 8, hold + round * 2);
      settle("late_after_skip");
      expect_gaps_discards(gaps_before + 1, discards_before + 1, "late_after_skip");
    end

    // late_near_timeout: a late flit around the timeout, either outcome allowed
    for (int delay = 40; delay <= 100; delay += 6) begin
      progress($sformatf("late_near_timeout delay %0d", delay));
      send_stream(16, 0);
      wait_drained(20000);
      late = new_flit(next_gen);
      late.fate = FATE_MAY;
      late.not_before = cycle + delay;
      send(late);
      next_gen++;
      send_stream(7, 0);
      send_stream(24, cycle + delay);
    end
    settle("late_near_timeout");

    // missing_tail: the missing flit's link has nothing behind it, so only the timeout can skip
    progress("missing_tail");
    gaps_before = model.gap_marks;
    discards_before = model.discards;
    send_stream(20, 0);
    next_gen++;
    send_stream(7, 0);
    settle("missing_tail");
    expect_gaps_discards(gaps_before + 1, discards_before, "missing_tail");

    // gap_range: one head at distances up to 2047 ahead, skipped to by the timeout
    gaps_before = model.gap_marks;
    discards_before = model.discards;
    foreach (jumps[i]) begin
      progress($sformatf("gap_range: a single head %0d ahead", jumps[i]));
      flit = new(next_gen + jumps[i], $urandom % 8);
      model.plan_add(flit);
      send(flit);
      next_gen += jumps[i] + 1;
      wait_drained(20000);
    end
    settle("gap_range");
    expect_gaps_discards(gaps_before + jumps.size(), discards_before, "gap_range");

    // gap_range_pairs: two heads far apart on two links, the nearer one first
    gaps_before = model.gap_marks;
    for (int round = 0; round < 8; round++) begin
      int near_link;
      int far_link;
      int near_distance;
      int far_distance;
      near_link = $urandom % 8;
      far_link = (near_link + 1 + $urandom % 7) % 8;
      near_distance = 1 + $urandom % 2000;
      far_distance = near_distance + 1 + $urandom % (2047 - near_distance);
      progress($sformatf("gap_range_pairs: link %0d at %0d ahead, link %0d at %0d ahead", near_link, near_distance, far_link, far_distance));
      flit = new(next_gen + near_distance, near_link);
      model.plan_add(flit);
      late = new(next_gen + far_distance, far_link);
      model.plan_add(late);
      if (round % 2 == 0) begin
        send(late);
        send(flit);
      end else begin
        send(flit);
        send(late);
      end
      next_gen += far_distance + 1;
      wait_drained(20000);
    end
    settle("gap_range_pairs");
    expect_gaps_discards(gaps_before + 16, discards_before, "gap_range_pairs");

    // stale_range: a head from 1 to 2048 behind next is discarded, never released or skipped to
    foreach (behind[i]) begin
      progress($sformatf("stale_range: a head %0d behind next", behind[i]));
      wait_drained(20000);
      dup = new(next_gen - behind[i], $urandom % 8);
      dup.fate = FATE_NEVER;
      send(dup);
      wait_cycles(150);
      send_stream(8, 0);
    end
    settle("stale_range");
    expect_gaps_discards(gaps_before + 16, discards_before + behind.size(), "stale_range");
  endtask

  // ----------------------------------------------------------------------
  // disable: the link holding the next flit goes down in each beat of that flit

  task automatic enable_latency(int link, output int latency);
    longint written;
    longint start;
    logic [31:0] rdata;
    bit error;
    tx[link].stop = 1;
    set_ctrl(reg_enable & ~(8'h1 << link), reg_stripe);
    model.enable_link(link, reg_pool);
    start = model.credits[link];
    ahb_access(1, ADDR_CTRL, {16'h0, reg_stripe, reg_enable | (8'h1 << link)}, rdata, error);
    if (error) begin
      model.fail("AHB write got ERROR");
    end
    written = cycle;
    reg_enable = reg_enable | (8'h1 << link);
    while (model.credits[link] == start && cycle - written < 500) begin
      wait_cycles(1);
    end
    latency = int'(cycle - written);
    wait_transfer();
    tx[link].stop = 0;
  endtask

  task automatic test_disable();
    rsq_flit flit;
    rsq_flit target;
    int latency;
    longint start_at;
    logic [31:0] rdata;
    bit error;
    int link;
    int gaps_before;
    int discards_before;
    power_up();
    setup(128, 0, 0);
    send_stream(40, 0);
    wait_drained(20000);
    enable_latency(2, latency);
    progress($sformatf("enable to first credit: %0d cycles", latency));

    // disable_next_in_beat: the late link holding the next flit goes down after 1 to 8 beats of
    // that flit, before it or after it, and software then clears its enable. The stripe is kept,
    // so the merge waits. The transmitter stops where its link went down, and after the retrain
    // and the enable it sends a flit that it cut short again, whole. The enable grants the whole
    // pool, because the partition holds nothing for the link.
    for (int k = 0; k < 20; k++) begin
      int beats;
      int grant;
      int expected;
      link = k % 8;
      beats = k % 10;
      send_stream(16, 0);
      while (link_of(next_gen) != link) begin
        send_stream(1, 0);
      end
      target = new_flit(next_gen);
      next_gen++;
      start_at = cycle + 80;
      target.not_before = start_at;
      send(target);
      send_stream(7, start_at - 20);
      send_stream(16, start_at - 20);

      // take the link down before, inside or after the flit
      if (beats == 0) begin
        while (cycle < start_at - 4) begin
          wait_cycles(1);
        end
        tx[link].link_down(1);
      end else if (beats == 9) begin
        tx[link].stop_after = target;
        while (target.last_beat_cycle == 0 && cycle < start_at + 500) begin
          wait_cycles(1);
        end
      end else begin
        tx[link].cut(target, beats, 1);
        while (tx[link].cut_flit != null && cycle < start_at + 500) begin
          wait_cycles(1);
        end
      end
      if (beats == 0) begin
        progress($sformatf("disable_next_in_beat: link %0d down before flit %0d, which waits for the enable", link, target.abs_seq[11:0]));
      end else begin
        progress($sformatf("disable_next_in_beat: link %0d down after %0d of the 9 beats of flit %0d", link, beats, target.abs_seq[11:0]));
      end
      if (beats >= 1 && beats <= 8 && (tx[link].cut_flit != null || tx[link].down_cycle - target.start_cycle != beats)) begin
        model.fail($sformatf("disable_next_in_beat: link %0d did not go down after %0d beats of flit %0d", link, beats, target.abs_seq[11:0]));
      end
      set_ctrl(reg_enable & ~(8'h1 << link), 8'hFF);
      wait_cycles(100);
      expected = reg_pool - model.held[link] - model.inflight[link];
      enable_grant(link, 8'hFF, grant);
      if (grant != expected) begin
        model.fail($sformatf("disable_next_in_beat: link %0d enable granted %0d, expected %0d", link, grant, expected));
      end
    end
    settle("disable_next_in_beat");
    expect_gaps_discards(0, 0, "disable_next_in_beat");

    // disable_unstriped: link leaves the stripe while it holds the next flit, rejoins with a new pool.
    // Once it has drained it no longer counts for the gap rule, so a missing flit on the other
    // links is skipped with the timeout off.
    for (int k = 0; k < 3; k++) begin
      link = 2 * k + 1;
      progress($sformatf("disable_unstriped link %0d", link));
      gaps_before = model.gap_marks;
      discards_before = model.discards;
      send_stream(16, 0);
      while (link_of(next_gen) != link) begin
        send_stream(1, 0);
      end
      target = new_flit(next_gen);
      next_gen++;
      start_at = cycle + 60;
      target.not_before = start_at;
      send(target);
      tx[link].stop_after = target;
      send_stream(7, start_at - 20);

      // Start the write at beat 5 of the flit, so that its data phase ends after the last beat,
      // at least two hclk cycles later. The link goes down behind the flit, before the disable.
      while (target.last_beat_cycle == 0 && !(tx[link].current == target && tx[link].beat >= 5) && cycle < start_at + 500) begin
        wait_cycles(1);
      end
      ahb_access(1, ADDR_CTRL, {16'h0, 8'hFF & ~(8'h1 << link), reg_enable & ~(8'h1 << link)}, rdata, error);
      if (error) begin
        model.fail("AHB write got ERROR");
      end
      reg_enable = reg_enable & ~(8'h1 << link);
      reg_stripe = 8'hFF & ~(8'h1 << link);
      wait_transfer();
      wait_cycles(8);
      model.disable_link(link);
      stripe_links.delete();
      for (int l = 0; l < 8; l++) begin
        if (l != link) begin
          stripe_links.push_back(l);
        end
      end
      stripe_base = next_gen;
      send_stream(20, 0);
      next_gen++;
      send_stream(20, 0);
      wait_drained(20000);
      expect_gaps_discards(gaps_before + 1, discards_before, "disable_unstriped");
      cfg_write(ADDR_POOL, 96 - 16 * k);
      set_ctrl(8'hFF, 8'hFF);
      stripe_all();
      stripe_base = next_gen - next_gen % 8;
      while (link_of(next_gen) != 0) begin
        next_gen++;
        stripe_base = next_gen;
      end
      send_stream(40, 0);
      settle("disable_unstriped");
    end
    cfg_write(ADDR_POOL, 128);

    // retrain_one_link: link 2 down for 200 cycles in mid-traffic, stripe kept
    progress("retrain_one_link");
    gaps_before = model.gap_marks;
    discards_before = model.discards;
    send_stream(200, 0);
    wait_cycles(60);
    set_ctrl(8'hFB, 8'hFF);
    wait_cycles(200);
    set_ctrl(8'hFF, 8'hFF);
    settle("retrain_one_link");
    expect_gaps_discards(gaps_before, discards_before, "retrain_one_link");

    // disable_during_release: a link drains a backlog alone, three strobes in every five cycles,
    // while its enable falls and rises again, at a different offset in each round. No credit may
    // be lost or granted twice.
    for (int k = 0; k < 8; k++) begin
      link = (3 * k + 1) % 8;
      progress($sformatf("disable_during_release: link %0d, offset %0d", link, k));
      rdy_mode = 1;
      for (int i = 0; i < 64; i++) begin
        flit = new(next_gen, link);
        model.plan_add(flit);
        send(flit);
        next_gen++;
      end
      while (!links_idle() && cycle < WATCHDOG_CYCLES) begin
        wait_cycles(8);
      end
      wait_cycles(20);
      rdy_mode = 0;
      wait_cycles(k);
      set_ctrl(reg_enable & ~(8'h1 << link), 8'hFF);
      set_ctrl(reg_enable | (8'h1 << link), 8'hFF);
      settle("disable_during_release");
    end
    stripe_all();
    stripe_base = next_gen;
    expect_gaps_discards(gaps_before, discards_before, "disable_during_release");

    // stopped_link_beats: a disabled link that holds no flit stops its clock, and then ignores
    // beats, so neither a stray beat nor a flit without a credit is counted
    progress("stopped_link_beats");
    set_ctrl(8'h7F, 8'hFF);
    wait_cycles(100);
    tx[7].stray_beats = 3;
    flit = new(next_gen, 7);
    flit.force_start = 1;
    flit.fate = FATE_NEVER;
    tx[7].queue.push_back(flit);
    tx[7].stop = 0;
    wait_cycles(40);
    tx[7].stop = 1;
    model.count_low[7][CNT_CRC] -= 3;
    model.count_high[7][CNT_CRC] -= 3;
    model.count_low[7][CNT_OVF] -= 1;
    model.count_high[7][CNT_OVF] -= 1;
    check_counters("stopped_link_beats");
    set_ctrl(8'hFF, 8'hFF);

    // held_link_beats: a disabled link that still holds flits keeps its clock, so stray beats
    // on it are counted as usual. The held flits leave after the enable, and the first flit that
    // follows on each link jumps its link sequence by two, which counts nothing.
    progress("held_link_beats");
    rdy_mode = 1;
    send_stream(64, 0);
    while (!links_idle() && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(8);
    end
    wait_cycles(40);
    set_ctrl(8'h00, 8'hFF);
    wait_cycles(40);
    for (int l = 0; l < 8; l++) begin
      if (model.held[l] == 0) begin
        model.fail($sformatf("held_link_beats: link %0d holds no flit", l));
      end
      tx[l].stray_beats = 3;
    end
    wait_cycles(40);
    check_counters("held_link_beats");
    set_ctrl(8'hFF, 8'hFF);
    rdy_mode = 0;
    wait_drained(20000);
    for (int l = 0; l < 8; l++) begin
      flit = new_flit(next_gen);
      flit.lseq_mode = 2;
      send(flit);
      next_gen++;
    end
    send_stream(16, 0);
    settle("held_link_beats");

    // enable_order_after_reset: links enabled one at a time after a core reset
    progress("enable_order_after_reset");
    core_reset_pulse(0);
    stripe_all();
    cfg_write(ADDR_START, 16);
    next_gen = 16;
    stripe_base = 16;
    send_stream(64, 0);
    for (int l = 0; l < 8; l++) begin
      for (int m = 0; m < 8; m++) begin
        tx[m].stop = 0;
      end
      set_ctrl(reg_enable | (8'h1 << l), 8'hFF);
      wait_cycles(40);
    end
    settle("enable_order_after_reset");
    expect_gaps_discards(0, 0, "enable_order_after_reset");

    link_down_in_flit(0, 1);
    link_down_in_flit(7, 25);
    link_out_of_service();
  endtask

  // Start from a core reset with a new pool and start sequence, and every link disabled
  task automatic restart_core(int pool, longint start);
    core_reset_pulse(0);
    wait_core_running();
    ahb_write(ADDR_STATUS, 1);
    cfg_write(ADDR_POOL, pool);
    cfg_write(ADDR_START, start[11:0]);
    next_gen = start;
  endtask

  // link_down_in_flit_pool_N: one link alone sends a whole flit and gets its credit back, then
  // sends beats 0 to 2 of the next flit, and its link fails. Software clears the enable, retrains
  // the link and sets the enable again, polling STATUS[2] to 0 after each write. The enable
  // grants the whole pool, no framing error is counted, and the transmitter sends the flit
  // again, whole, followed by more traffic.
  task automatic link_down_in_flit(int link, int pool);
    string what;
    rsq_flit flit;
    rsq_flit target;
    logic [7:0] mask;
    int grant;
    longint start;
    what = $sformatf("link_down_in_flit_pool_%0d", pool);
    progress($sformatf("%s: link %0d alone", what, link));
    restart_core(pool, 200);
    mask = 8'h1 << link;
    stripe_links.delete();
    stripe_links.push_back(link);
    stripe_base = next_gen;
    set_ctrl(mask, mask);

    // one whole flit, released, and its credit back
    flit = new_flit(next_gen);
    next_gen++;
    send(flit);
    start = cycle;
    while (!(flit.released && model.credits[link] == pool) && cycle - start < 1000) begin
      wait_cycles(1);
    end
    if (!flit.released || model.credits[link] != pool) begin
      model.fail($sformatf("%s: first flit released %0d, transmitter holds %0d credits of %0d", what, flit.released, model.credits[link], pool));
    end

    // beats 0 to 2 of the next flit, then the link fails
    target = new_flit(next_gen);
    next_gen++;
    tx[link].cut(target, 3, 1);
    send(target);
    start = cycle;
    while (tx[link].cut_flit != null && cycle - start < 1000) begin
      wait_cycles(1);
    end
    progress($sformatf("%s: link %0d down after beats 0 to 2 of flit %0d", what, link, target.abs_seq[11:0]));

    // disable, retrain and enable
    set_ctrl(8'h00, mask);
    wait_cycles(100);
    enable_grant(link, mask, grant);
    progress($sformatf("%s: the enable granted %0d on lnk%0d_crd, pool %0d", what, grant, link, pool));
    if (grant != pool) begin
      model.fail($sformatf("%s: the enable granted %0d on lnk%0d_crd, expected the pool of %0d", what, grant, link, pool));
    end

    // the flit again, whole, and traffic behind it
    send_stream(pool + 8, 0);
    settle(what);
    if (!target.released) begin
      model.fail($sformatf("%s: flit %0d, sent again after the enable, was not released", what, target.abs_seq[11:0]));
    end
    expect_read(12'h100 + 12'(32 * link) + 12'(4 * CNT_CRC), 32'hFFFF, 32'h0, $sformatf("%s ERR_%0d_0", what, link));
    expect_gaps_discards(0, 0, what);
  endtask

  // link_out_of_service: traffic striped over all eight links with the timeout off. Link 7
  // fails after beats 0 to 2 of the flit with sequence S, and software takes it out of the stripe
  // mask and disables it in one write. S is lost. Link 7 then holds nothing, so the merge skips S
  // as soon as links 0 to 6 show S + 1 to S + 7, and releases S + 1 with the gap mark.
  localparam int SKIP_LIMIT_CYCLES = 24;

  task automatic link_out_of_service();
    rsq_flit lost;
    rsq_flit flit;
    rsq_flit behind[$];
    longint shown;
    longint start;
    progress("link_out_of_service");
    restart_core(16, 600);
    cfg_write(ADDR_TIMEOUT, 0);
    stripe_all();
    stripe_base = next_gen;
    set_ctrl(8'hFF, 8'hFF);

    // striped traffic up to S, and link 7 fails in S
    send_stream(64, 0);
    while (link_of(next_gen) != 7) begin
      send_stream(1, 0);
    end
    lost = new_flit(next_gen);
    next_gen++;
    lost.fate = FATE_NEVER;
    tx[7].cut(lost, 3, 0);
    send(lost);
    start = cycle;
    while (tx[7].cut_flit != null && cycle - start < 3000) begin
      wait_cycles(1);
    end
    progress($sformatf("link_out_of_service: link 7 down after beats 0 to 2 of flit %0d", lost.abs_seq[11:0]));

    // CTRL = 0x7F7F, then S + 1 to S + 14 on links 0 to 6
    set_ctrl(8'h7F, 8'h7F);
    stripe_links.delete();
    for (int l = 0; l < 7; l++) begin
      stripe_links.push_back(l);
    end
    stripe_base = next_gen;
    for (int i = 0; i < 14; i++) begin
      flit = new_flit(next_gen);
      next_gen++;
      send(flit);
      behind.push_back(flit);
    end
    start = cycle;
    while (!behind[0].released && cycle - start < 3000) begin
      wait_cycles(1);
    end
    shown = 0;
    for (int i = 0; i < 7; i++) begin
      if (behind[i].last_beat_cycle > shown) begin
        shown = behind[i].last_beat_cycle;
      end
    end
    if (!behind[0].released) begin
      model.fail($sformatf("link_out_of_service: flit %0d not released within 3000 cycles", behind[0].abs_seq[11:0]));
    end else begin
      progress($sformatf("link_out_of_service: flit %0d released %0d cycles after links 0 to 6 got their first flit behind the gap",
                         behind[0].abs_seq[11:0], cycle - shown));
      if (cycle - shown > SKIP_LIMIT_CYCLES) begin
        model.fail($sformatf("link_out_of_service: the skip of flit %0d took %0d cycles, at most %0d expected", lost.abs_seq[11:0], cycle - shown, SKIP_LIMIT_CYCLES));
      end
    end
    if (model.gap_marks != 1) begin
      model.fail($sformatf("link_out_of_service: %0d flits carried the gap mark, expected 1 (flit %0d)", model.gap_marks, behind[0].abs_seq[11:0]));
    end
    expect_read(ADDR_GAPS, 32'hFFFF, 32'h1, "link_out_of_service GAPS");

    // traffic goes on over links 0 to 6, then over all eight once link 7 is back
    send_stream(40, 0);
    wait_drained(20000);
    set_ctrl(8'hFF, 8'hFF);
    stripe_all();
    stripe_base = next_gen;
    send_stream(64, 0);
    settle("link_out_of_service");
    expect_gaps_discards(1, 0, "link_out_of_service");
  endtask

  // ----------------------------------------------------------------------
  // core_reset: alone, minimum length, mid-traffic near 3000 and near 1000

  task automatic core_reset_mid_traffic(longint resume, string what);
    logic [31:0] rdata;
    bit error;
    rsq_flit access;
    longint position;
    position = next_gen;
    send_stream(300, 0);
    while (model.next_abs < position + 100 && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(1);
    end
    progress($sformatf("%s: core reset with the next sequence at %0d", what, model.next_abs % 4096));
    core_reset_assert_now();
    for (int l = 0; l < 8; l++) begin
      tx[l].garbage = 1;
    end
    access = new(position + 3000, 0);
    access.reset_access = 1;
    access.fate = FATE_NEVER;
    core_reset_access[0] = access;
    core_reset_release_after_minimum();
    ahb_access(0, 12'h100, 0, rdata, error);
    if (!error) begin
      model.fail($sformatf("%s: counter read in the first hclk cycle after the core reset got OKAY %0d, not ERROR", what, rdata));
    end
    expect_read(ADDR_STATUS, 32'h1, 32'h1, {what, " sticky status"});
    wait_cycles(300);
    expect_read(ADDR_CTRL, 32'hFF, 32'h0, {what, " enables after core reset"});
    ahb_write(ADDR_STATUS, 1);
    expect_read(ADDR_STATUS, 32'h3, 32'h0, {what, " status cleared"});
    for (int l = 0; l < 8; l++) begin
      tx[l].stop = 0;
    end
    stripe_all();
    setup(128, 0, resume);
    send_stream(200, 0);
    settle(what);
    expect_gaps_discards(0, 0, what);
  endtask

  // The stream stands near 3000, near 1000 and just before the wrap at each reset
  task automatic test_core_reset();
    power_up();
    setup(128, 0, 2900);
    core_reset_mid_traffic(900, "core_reset_near_3000");
    core_reset_mid_traffic(4000, "core_reset_near_1000");
    core_reset_mid_traffic(300, "core_reset_across_wrap");
    counter_read_core_reset();
    status_during_core_reset();
  endtask

  // status_during_core_reset: while the fabric sees the core in reset, a write of 1 to STATUS[0]
  // leaves it set and a write to CTRL keeps only the stripe mask, also in the first cycle after
  task automatic status_during_core_reset();
    logic [31:0] rdata;
    bit error;
    int polls;
    progress("status_during_core_reset");
    core_reset_assert_now();
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, rdata);
      polls++;
    end while (!rdata[1] && polls < 20);
    ahb_write(ADDR_STATUS, 1);
    expect_read(ADDR_STATUS, 32'h3, 32'h3, "status_during_core_reset STATUS[0] cleared in reset");
    ahb_write(ADDR_CTRL, 32'h0000_5AFF);
    expect_read(ADDR_CTRL, 32'hFFFF, 32'h0000_5A00, "status_during_core_reset CTRL written in reset");
    core_reset_release_after_minimum();
    ahb_start(1, ADDR_CTRL);
    ahb_finish(32'h0000_A5FF, rdata, error);
    if (error) begin
      model.fail("status_during_core_reset: CTRL write in the first cycle after the core reset got ERROR");
    end
    wait_cycles(300);
    expect_read(ADDR_CTRL, 32'hFFFF, 32'h0000_A500, "status_during_core_reset CTRL written in the first cycle after");
    expect_read(ADDR_STATUS, 32'h7, 32'h1, "status_during_core_reset STATUS after");
    ahb_write(ADDR_STATUS, 1);
    expect_read(ADDR_STATUS, 32'h7, 32'h0, "status_during_core_reset STATUS cleared");
    reg_stripe = 8'hA5;
  endtask

  // counter_read_core_reset: the core reset asserts in each cycle of a counter read, then reads follow at once
  task automatic counter_read_core_reset();
    logic [31:0] rdata;
    bit error;
    int errors_seen;
    int polls;
    realtime release_ns;
    errors_seen = 0;
    for (int k = 0; k < 6; k++) begin
      progress($sformatf("counter_read_core_reset: reset %0d core cycles before the address phase", k));
      fork
        begin
          wait_cycles(k);
          @(posedge hclk);
          ahb_start(0, 12'h100 + 12'(32 * k) + 12'(4 * (k % 5)));
          ahb_finish(0, rdata, error);
        end
        begin
          core_reset_assert_now();
          core_reset_release_after_minimum();
          release_ns = $realtime;
        end
      join
      if (data_phase_cycles > COUNTER_READ_HCLK_CYCLES + 4) begin
        model.fail($sformatf("counter_read_core_reset offset %0d: data phase took %0d hclk cycles", k, data_phase_cycles));
      end
      if (!error && int'(rdata[15:0]) > model.count_high[k][k % 5]) begin
        model.fail($sformatf("counter_read_core_reset offset %0d: read %0d, at most %0d expected", k, rdata[15:0], model.count_high[k][k % 5]));
      end
      if (error) begin
        errors_seen++;
      end

      // poll a counter from the first cycle after the reset until it answers
      polls = 0;
      do begin
        ahb_access(0, 12'h100 + 12'(32 * k) + 12'(4 * (k % 5)), 0, rdata, error);
        polls++;
      end while (error && polls < 40);
      if (error || rdata[15:0] != 0) begin
        model.fail($sformatf("counter_read_core_reset offset %0d: counter read after the reset gave %s %0d", k, error ? "ERROR" : "OKAY", rdata[15:0]));
      end
      if (polls == 1) begin
        model.fail($sformatf("counter_read_core_reset offset %0d: counter read in the first cycle after the reset got OKAY (reset released at %0.2f ns, read ended at %0.2f ns)", k, release_ns, $realtime));
      end
      ahb_write(ADDR_STATUS, 1);
    end
    progress($sformatf("counter_read_core_reset: %0d of 6 reads ended with ERROR", errors_seen));
    if (errors_seen == 0) begin
      model.fail("counter_read_core_reset: no read was cut off by the core reset");
    end
    check_counters("counter_read_core_reset");
  endtask

  // ----------------------------------------------------------------------
  // ahb_registers: access rules, read back, and writes during a transfer

  task automatic test_ahb_registers();
    logic [31:0] rdata;
    bit error;
    progress("ahb_registers");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS after power-up");

    // sizes other than a word and misaligned addresses get ERROR
    @(posedge hclk);
    ahb_start(1, ADDR_POOL, 3'd0);
    ahb_finish(32'd7, rdata, error);
    if (!error) begin
      model.fail("byte write to POOL got OKAY");
    end
    @(posedge hclk);
    ahb_start(0, ADDR_POOL | 12'h2, 3'd2);
    ahb_finish(0, rdata, error);
    if (!error) begin
      model.fail("misaligned read of POOL got OKAY");
    end
    expect_read(ADDR_POOL, 32'hFF, 32'd128, "POOL after rejected writes");

    // an unlisted address reads 0 and ignores writes
    ahb_write(12'h040, 32'hFFFF_FFFF);
    expect_read(12'h040, 32'hFFFF_FFFF, 32'h0, "unlisted address");

    // counter types 5 to 7 and the word after DISCARDS are unlisted
    for (int l = 0; l < 8; l += 7) begin
      for (int t = 5; t < 8; t++) begin
        expect_read(12'h100 + 12'(32 * l) + 12'(4 * t), 32'hFFFF_FFFF, 32'h0, "unlisted counter type");
        if (data_phase_cycles != 1) begin
          model.fail($sformatf("unlisted counter type %0d: data phase took %0d hclk cycles", t, data_phase_cycles));
        end
      end
    end
    expect_read(12'h208, 32'hFFFF_FFFF, 32'h0, "address after DISCARDS");

    // read back, and the POOL clamp
    cfg_write(ADDR_POOL, 0);
    expect_read(ADDR_POOL, 32'hFF, 32'd128, "POOL written 0");
    cfg_write(ADDR_POOL, 200);
    expect_read(ADDR_POOL, 32'hFF, 32'd128, "POOL written 200");
    cfg_write(ADDR_TIMEOUT, 32'h0001_2345);
    expect_read(ADDR_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_2345, "GAP_TIMEOUT");
    cfg_write(ADDR_TIMEOUT, 'h400);
    cfg_write(ADDR_START, 32'h0000_F123);
    expect_read(ADDR_START, 32'hFFFF_FFFF, 32'h0000_0123, "START_SEQ");
    cfg_write(ADDR_START, 0);
    ahb_write(ADDR_STATUS, 1);
    expect_read(ADDR_STATUS, 32'h7, 32'h0, "STATUS after clearing");

    // status_busy_behind_write: STATUS[2] is 1 in a read directly behind each configuration
    // write and in the read behind that one. Each register takes a new value, which is read
    // back once the transfer is done, and then gets its old value back.
    status_busy_behind_write();

    // writes during a transfer: the core ends with the latest values
    progress("writes_during_transfer");
    ahb_write(ADDR_POOL, 20);
    ahb_write(ADDR_POOL, 30);
    reg_pool = 30;
    model.enable_link(4, 30);
    ahb_write(ADDR_CTRL, 32'h0000_FF10);
    reg_enable = 8'h10;
    wait_transfer();
    wait_cycles(20);
    if (model.credits[4] != 30) begin
      model.fail($sformatf("writes_during_transfer: link 4 got %0d credits, POOL 30 written last", model.credits[4]));
    end
    tx[4].stop = 0;
    set_ctrl(8'hFF, 8'hFF);
    cfg_write(ADDR_POOL, 128);

    // counter_read_in_transfer: a counter read while a configuration transfer is open
    progress("counter_read_in_transfer");
    ahb_write(ADDR_TIMEOUT, 'h400);
    expect_read(ADDR_STATUS, 32'h4, 32'h4, "counter_read_in_transfer busy");
    ahb_read(12'h100 + 12'(4 * CNT_OVF), rdata);
    if (data_phase_cycles > COUNTER_READ_HCLK_CYCLES || int'(rdata[15:0]) < model.count_low[0][CNT_OVF] || int'(rdata[15:0]) > model.count_high[0][CNT_OVF]) begin
      model.fail($sformatf("counter_read_in_transfer: read %0d in %0d hclk cycles", rdata[15:0], data_phase_cycles));
    end
    wait_transfer();
  endtask

  task automatic status_busy_behind_write();
    logic [11:0] addrs[4];
    logic [31:0] values[4];
    logic [31:0] masks[4];
    string names[4];
    logic [31:0] old_value;
    logic [31:0] first;
    logic [31:0] second;
    bit stalled;
    addrs = '{ADDR_CTRL, ADDR_POOL, ADDR_TIMEOUT, ADDR_START};
    values = '{32'h0000_5A00, 32'd77, 32'h0000_0123, 32'h0000_0ABC};
    masks = '{32'hFFFF, 32'hFF, 32'hFFFF, 32'hFFF};
    names = '{"CTRL", "POOL", "GAP_TIMEOUT", "START_SEQ"};
    for (int r = 0; r < 4; r++) begin
      progress($sformatf("status_busy_behind_write: %s", names[r]));
      wait_transfer();
      ahb_read(addrs[r], old_value);
      ahb_write_then_status(addrs[r], values[r], first, second, stalled);
      if (stalled) begin
        model.fail($sformatf("status_busy_behind_write %s: a transfer had a wait state or ERROR", names[r]));
      end
      if (!first[2]) begin
        model.fail($sformatf("status_busy_behind_write %s: STATUS read directly behind the write gave %08h, STATUS[2] 0", names[r], first));
      end
      if (!second[2]) begin
        model.fail($sformatf("status_busy_behind_write %s: second STATUS read behind the write gave %08h, STATUS[2] 0", names[r], second));
      end
      wait_transfer();
      expect_read(addrs[r], masks[r], values[r], {"status_busy_behind_write ", names[r]});
      cfg_write(addrs[r], old_value);
    end
  endtask

  // ----------------------------------------------------------------------
  // fabric_reset: alone, minimum length, mid-traffic

  task automatic test_fabric_reset();
    logic [31:0] rdata;
    bit error;
    rsq_flit access;
    power_up();
    test_ahb_registers();
    setup(100, 'h200, 5);
    send_stream(400, 0);
    wait_cycles(150);
    progress("fabric_reset_mid_traffic");
    for (int l = 0; l < 8; l++) begin
      tx[l].stop = 1;
    end
    access = null;
    foreach (tx[3].queue[i]) begin
      if (access == null && tx[3].queue[i].primary) begin
        access = tx[3].queue[i];
      end
    end
    hreset_access[3] = access;
    hreset_pulse(1, ADDR_POOL, 40, rdata, error);
    if (error) begin
      model.fail("fabric_reset_mid_traffic: write in the first cycle after the reset got ERROR");
    end
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "fabric_reset_mid_traffic sticky status");
    wait_transfer();
    wait_cycles(8);
    for (int l = 0; l < 8; l++) begin
      model.disable_link(l);
    end
    expect_read(ADDR_CTRL, 32'hFFFF, 32'h0000_FF00, "fabric_reset_mid_traffic");
    expect_read(ADDR_TIMEOUT, 32'hFFFF, 32'h400, "fabric_reset_mid_traffic");
    expect_read(ADDR_START, 32'hFFF, 32'h0, "fabric_reset_mid_traffic");
    // the slave is still in reset in the first cycle, so the write is ignored
    ahb_read(ADDR_POOL, rdata);
    if (rdata[7:0] != 8'h80) begin
      model.fail($sformatf("fabric_reset_mid_traffic: POOL reads %0d after a write in the first cycle after the reset", rdata[7:0]));
    end
    reg_pool = 128;

    // flits already sent drain with the links disabled
    for (int l = 0; l < 8; l++) begin
      tx[l].queue.delete();
    end
    foreach (model.plan[a]) begin
      if (!model.plan[a].accepted && model.plan[a].start_cycle == 0 && model.plan[a] != access) begin
        model.plan[a].fate = FATE_NEVER;
      end
    end
    settle("fabric_reset_mid_traffic");
    if (!access.released) begin
      model.fail("fabric_reset_mid_traffic: the flit started in the first cycle after the reset was lost");
    end

    // re-enable with the pool read back
    progress("fabric_reset_recovery");
    for (int l = 0; l < 8; l++) begin
      tx[l].stop = 0;
    end
    next_gen = model.next_abs;
    stripe_all();
    stripe_base = next_gen;
    set_ctrl(8'hFF, 8'hFF);
    send_stream(200, 0);
    settle("fabric_reset_recovery");
  endtask

  // ----------------------------------------------------------------------
  // handshake_reset: each reset in each cycle of a configuration transfer

  task automatic test_handshake_reset();
    logic [31:0] rdata;
    bit error;
    longint written;
    int got[8];
    rsq_flit access;
    int outcome_none;
    int outcome_new;
    power_up();

    // fabric_reset_in_handshake: enable with pool 50 interrupted by hresetn
    outcome_none = 0;
    outcome_new = 0;
    for (int k = 0; k < 36; k++) begin
      cfg_write(ADDR_POOL, 50);
      for (int l = 0; l < 8; l++) begin
        model.enable_link(l, 50);
        tx[l].stop = 1;
      end
      ahb_access(1, ADDR_CTRL, 32'h0000_FFFF, rdata, error);
      if (error) begin
        model.fail("AHB write got ERROR");
      end
      written = cycle;
      while (cycle < written + k) begin
        wait_cycles(1);
      end
      fabric_reset_assert_now();
      fabric_reset_release_after_minimum();
      ahb_start(0, ADDR_CTRL);
      ahb_finish(0, rdata, error);
      if (error || rdata != 0) begin
        model.fail($sformatf("fabric_reset_in_handshake offset %0d: read in the first cycle after the reset gave %0d %08h, expected OKAY 0", k, error, rdata));
      end
      reg_enable = 0;
      reg_pool = 128;
      reg_start = 0;
      wait_transfer();
      wait_cycles(8);
      for (int l = 0; l < 8; l++) begin
        got[l] = model.credits[l];
        model.disable_link(l);
      end
      for (int l = 0; l < 8; l++) begin
        if (got[l] != got[0] || (got[l] != 0 && got[l] != 50)) begin
          model.fail($sformatf("fabric_reset_in_handshake offset %0d: link %0d got %0d credits, link 0 got %0d", k, l, got[l], got[0]));
        end
      end
      if (got[0] == 0) begin
        outcome_none++;
      end else begin
        outcome_new++;
      end
      expect_defaults($sformatf("fabric_reset_in_handshake offset %0d", k));
      wait_cycles(40);
    end
    progress($sformatf("fabric_reset_in_handshake: old configuration kept %0d times, new one taken %0d times", outcome_none, outcome_new));
    need_start = 0;
    model.set_start(0);

    // core_reset_in_handshake: links enabled, a timeout write, then a core reset
    for (int k = 0; k < 36; k++) begin
      set_ctrl(8'hFF, 8'hFF);
      ahb_access(1, ADDR_TIMEOUT, 32'h300 + k, rdata, error);
      if (error) begin
        model.fail("AHB write got ERROR");
      end
      written = cycle;
      while (cycle < written + k) begin
        wait_cycles(1);
      end
      core_reset_assert_now();
      core_reset_release_after_minimum();
      wait_cycles(250);
      expect_read(ADDR_CTRL, 32'hFF, 32'h0, $sformatf("core_reset_in_handshake offset %0d", k));
      expect_read(ADDR_STATUS, 32'h1, 32'h1, $sformatf("core_reset_in_handshake offset %0d", k));
      ahb_write(ADDR_STATUS, 1);
    end
    progress("core_reset_in_handshake done");

    // both_resets_in_handshake: both domains together, in each cycle of a transfer
    for (int k = 0; k < 36; k++) begin
      set_ctrl(8'hFF, 8'hFF);
      ahb_access(1, ADDR_POOL, 32'd60, rdata, error);
      if (error) begin
        model.fail("AHB write got ERROR");
      end
      written = cycle;
      while (cycle < written + k) begin
        wait_cycles(1);
      end
      core_reset_assert_now();
      fabric_reset_assert_now();
      fork
        fabric_reset_release_after_minimum();
        core_reset_release_after_minimum();
      join
      reg_pool = 128;
      reg_start = 0;
      wait_transfer();
      wait_cycles(250);
      expect_defaults($sformatf("both_resets_in_handshake offset %0d", k));
      ahb_write(ADDR_STATUS, 1);
    end
    progress("both_resets_in_handshake done");

    // both_resets_mid_traffic: then recover and check credits and order
    setup(128, 0, 300);
    send_stream(300, 0);
    wait_cycles(200);
    progress("both_resets_mid_traffic");
    core_reset_assert_now();
    access = new(next_gen + 3000, 2);
    access.reset_access = 1;
    access.fate = FATE_NEVER;
    core_reset_access[2] = access;
    @(posedge hclk);
    fabric_reset_assert_now();
    fork
      begin
        fabric_reset_release_after_minimum();
        ahb_start(0, ADDR_STATUS);
        ahb_finish(0, rdata, error);
        expect_ignored(rdata, error, "both_resets_mid_traffic");
      end
      core_reset_release_after_minimum();
    join
    reg_pool = 128;
    reg_start = 0;
    wait_transfer();
    wait_cycles(200);
    expect_defaults("both_resets_mid_traffic");
    for (int l = 0; l < 8; l++) begin
      tx[l].stop = 0;
    end
    setup(128, 0, 2100);
    send_stream(300, 0);
    settle("both_resets_mid_traffic");
    expect_gaps_discards(0, 0, "both_resets_mid_traffic");
    counter_read_in_resets();
  endtask

  // counter_read_in_resets: the fabric reset, the core reset and both, each in every core_clk
  // cycle of a counter read from its address phase to past its longest data phase. An extra
  // read in every other round lets the interrupted read toggle its request both ways.
  localparam logic [11:0] ADDR_ERR_5_CRC = 12'h100 + 12'(32 * 5) + 12'(4 * CNT_CRC);

  task automatic counter_read_in_resets();
    logic [31:0] rdata;
    bit error;
    int low;
    int high;
    int polls;
    int outcome[3];
    string name;
    string what;
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: name = "counter_read_in_fabric_reset";
        1: name = "counter_read_in_core_reset";
        default: name = "counter_read_in_both_resets";
      endcase
      outcome = '{0, 0, 0};
      for (int k = 0; k < 20; k++) begin
        what = $sformatf("%s offset %0d", name, k);

        // give link 5's CRC counter a known nonzero count
        if (!reg_enable[5]) begin
          set_ctrl(8'h20, 8'hFF);
        end
        tx[5].stray_beats = 2 + k % 3;
        wait_cycles(30);
        low = model.count_low[5][CNT_CRC];
        high = model.count_high[5][CNT_CRC];
        if (k % 2 == 1) begin
          ahb_read(ADDR_ERR_5_CRC, rdata);
        end

        // the read's address phase is sampled at the second hclk edge, the resets follow k cycles
        // later at their minimum length, and an access goes out in the first cycle after the fabric reset
        fork
          begin
            @(posedge hclk);
            ahb_start(0, ADDR_ERR_5_CRC);
            ahb_finish(0, rdata, error);
          end
          begin
            logic [31:0] first_rdata;
            bit first_error;
            wait_hclk(2);
            wait_cycles(k);
            if (kind != 0) begin
              core_reset_assert_now();
            end
            if (kind != 1) begin
              fabric_reset_assert_now();
            end
            fork
              begin
                if (kind != 1) begin
                  fabric_reset_release_after_minimum();
                  ahb_start(0, ADDR_ERR_5_CRC);
                  ahb_finish(0, first_rdata, first_error);
                  expect_ignored(first_rdata, first_error, what);
                end
              end
              begin
                if (kind != 0) begin
                  core_reset_release_after_minimum();
                end
              end
            join
          end
        join

        // the read gives ERROR, the count before the reset, or 0 from a reset snapshot or a reset slave
        progress($sformatf("%s: %s %0d after %0d hclk cycles", what, error ? "ERROR" : "OKAY", rdata[15:0], data_phase_cycles));
        if (error) begin
          outcome[0]++;
        end else if (rdata[15:0] == 0) begin
          outcome[2]++;
        end else if (int'(rdata[15:0]) >= low && int'(rdata[15:0]) <= high) begin
          outcome[1]++;
        end else begin
          model.fail($sformatf("%s: read %0d, expected 0 or %0d to %0d", what, rdata[15:0], low, high));
        end

        if (kind != 1) begin
          reg_enable = 0;
          reg_stripe = 8'hFF;
          reg_pool = 128;
          reg_start = 0;
          for (int l = 0; l < 8; l++) begin
            tx[l].stop = 1;
          end
        end

        // poll until the fabric sees the core out of reset; the first answer takes at most six hclk cycles
        polls = 0;
        do begin
          ahb_access(0, ADDR_ERR_5_CRC, 0, rdata, error);
          polls++;
        end while (error && polls < 40);
        low = kind == 0 ? low : 0;
        high = kind == 0 ? high : 0;
        if (error || int'(rdata[15:0]) < low || int'(rdata[15:0]) > high) begin
          model.fail($sformatf("%s: first counter read after the reset gave %s %0d, expected %0d to %0d", what, error ? "ERROR" : "OKAY", rdata[15:0], low, high));
        end
        if (data_phase_cycles > COUNTER_READ_HCLK_CYCLES) begin
          model.fail($sformatf("%s: first counter read after the reset took %0d hclk cycles", what, data_phase_cycles));
        end
        if (kind == 1 && polls == 1) begin
          model.fail($sformatf("%s: counter read in the first cycle after the core reset got OKAY", what));
        end
        wait_transfer();
        wait_cycles(8);
        if (kind != 1) begin
          for (int l = 0; l < 8; l++) begin
            model.disable_link(l);
          end
        end
        ahb_write(ADDR_STATUS, 1);
      end
      progress($sformatf("%s: %0d reads ended with ERROR, %0d with the count, %0d with 0", name, outcome[0], outcome[1], outcome[2]));
    end
    check_counters("counter_read_in_resets");
  endtask

  // ----------------------------------------------------------------------
  // random_reset: random start state, random traffic, resets of either or both domains

  // Power up from a random start state with both resets at their minimum length. Order 0 ends
  // the fabric reset first and order 1 the core reset first. Order 2 applies the fabric reset
  // alone while the core domain runs from its random state, then the core reset alone.
  task automatic power_up_random(int order);
    core_rst_n = order == 2;
    hresetn = order == 1;
    core_assert_cycle = 1;
    hreset_asserted_ns = 0;
    model.core_reset_begin();
    case (order)
      0: begin
        fork
          fabric_reset_release_after_minimum();
          core_reset_release_after_minimum();
        join
      end
      1: begin
        #4.0;
        fabric_reset_assert_now();
        fork
          fabric_reset_release_after_minimum();
          core_reset_release_after_minimum();
        join
      end
      default: begin
        fabric_reset_release_after_minimum();
        wait_hclk(8);
        core_reset_assert_now();
        core_reset_release_after_minimum();
      end
    endcase
    reg_enable = 0;
    reg_stripe = 8'hFF;
    reg_pool = 128;
    reg_start = 0;
    need_start = 1;
    wait_hclk(4);
    progress($sformatf("power-up order %0d: hresetn %0.2f to %0.2f ns, core_rst_n %0.2f to %0.2f ns",
                       order, hreset_fall_ns, hreset_rise_ns, core_reset_fall_ns, core_reset_rise_ns));
    expect_defaults("random power-up");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "random power-up");
    ahb_write(ADDR_STATUS, 1);
  endtask

  // The design's three seeds take the three power-up orders, and each seed applies every kind
  // of reset once before a random one.
  task automatic test_random_reset();
    int kind;
    int order;
    longint start;
    case (seed)
      3: order = 0;
      11: order = 1;
      29: order = 2;
      default: order = seed % 3;
    endcase
    power_up_random(order);
    for (int round = 0; round < 4; round++) begin
      start = longint'($urandom % 4096);
      stripe_all();
      for (int l = 0; l < 8; l++) begin
        tx[l].stop = 0;
        tx[l].bubble_percent = $urandom % 4;
      end
      setup(16 + $urandom % 113, 0, start);
      rdy_mode = 3;
      rdy_percent = 50 + $urandom % 50;
      send_stream(200 + $urandom % 200, cycle + $urandom % 8);
      wait_cycles(100 + $urandom % 400);
      kind = round < 3 ? (order + round) % 3 : $urandom % 3;
      progress($sformatf("round %0d: %s reset", round, kind == 0 ? "core" : kind == 1 ? "fabric" : "both"));
      if (kind == 1) begin
        logic [31:0] rdata;
        bit error;
        for (int l = 0; l < 8; l++) begin
          tx[l].stop = 1;
          tx[l].queue.delete();
        end
        foreach (model.plan[a]) begin
          if (!model.plan[a].accepted && model.plan[a].start_cycle == 0) begin
            model.plan[a].fate = FATE_NEVER;
          end
        end
        hreset_pulse(0, ADDR_CTRL, 0, rdata, error);
        expect_ignored(rdata, error, "random_fabric_reset");
        wait_transfer();
        wait_cycles(8);
        for (int l = 0; l < 8; l++) begin
          model.disable_link(l);
        end
        rdy_mode = 0;
        settle("random_fabric_reset");
        expect_defaults("random_fabric_reset");
        need_start = 0;
      end else begin
        core_reset_assert_now();
        if (kind == 2) begin
          fabric_reset_assert_now();
          fabric_reset_release_after_minimum();
          reg_pool = 128;
          reg_start = 0;
        end
        core_reset_release_after_minimum();
        wait_transfer();
        wait_cycles(200);
        expect_read(ADDR_CTRL, 32'hFF, 32'h0, "random core reset");
        ahb_write(ADDR_STATUS, 1);
        rdy_mode = 0;
      end
    end
    stripe_all();
    for (int l = 0; l < 8; l++) begin
      tx[l].stop = 0;
    end
    setup(128, 0, 77);
    send_stream(200, 0);
    settle("random_reset_final");
  endtask

  // ----------------------------------------------------------------------

  initial begin
    core_rst_n = 0;
    hresetn = 0;
    noc_rdy = 1;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    lnk_vld = 0;
    lnk_sof = 0;
    for (int l = 0; l < 8; l++) begin
      lnk_data[l] = 0;
    end
    cycle = 0;
    handshakes = 0;
    core_assert_request = 0;
    core_release_request = 0;
    core_assert_cycle = 0;
    hreset_seen_low = 0;
    reg_enable = 0;
    reg_stripe = 8'hFF;
    reg_pool = 128;
    reg_start = 0;
    need_start = 1;
    next_gen = 0;
    stripe_base = 0;
    last_vld = 0;
    last_rdy = 1;
    last_data = 0;
    last_side = 0;
    last_hresp = 0;
    last_hreadyout = 1;
    record_links = 0;
    worst_strobe_to_credit = -1000;
    strobe_to_credit_samples = 0;
    core_reset_fall_ns = 0;
    hreset_fall_ns = 0;
    hreset_asserted_ns = 0;
    core_reset_rise_ns = 0;
    hreset_rise_ns = 0;
    fabric_started = 0;
    core_resets = 0;
    core_resets_at_minimum = 0;
    shortest_core_reset_ns = 1.0e9;
    hresets = 0;
    hresets_at_minimum = 0;
    shortest_hreset_ns = 1.0e9;
    data_phase_cycles = 0;
    hreset_low_edges = 0;
    for (int l = 0; l < 8; l++) begin
      core_reset_access[l] = null;
      hreset_access[l] = null;
      grant_watch[l] = 0;
      grant_first[l] = 0;
    end
    rdy_mode = 0;
    rdy_period = 100;
    rdy_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new();
    for (int l = 0; l < 8; l++) begin
      tx[l] = new(l, model);
    end
    stripe_all();
    $display("[0] %s: seed %0d, core clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "flow": test_flow();
      "errors": test_errors();
      "gaps": test_gaps();
      "disable": test_disable();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "handshake_reset": test_handshake_reset();
      "random_reset": test_random_reset();
      default: model.fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
