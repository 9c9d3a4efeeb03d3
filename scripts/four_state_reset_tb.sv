// Four-state reset testbench
`timescale 1ns/1ps

module four_state_reset_tb;

  // Minimum reset lengths of the specification
  parameter int CORE_RESET_CYCLES = 14;
  parameter int HRESET_CYCLES = 4;

  parameter int IDLE_HCLK_CYCLES = 48;
  parameter int DRAIN_CORE_CYCLES = 32;

  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int LINKS = 8;
  localparam int PORTS = 14;
  localparam int PORT_NOC_VLD = 8;
  localparam int PORT_HREADYOUT = 9;
  localparam int PORT_HRESP = 10;
  localparam int PORT_NOC_DATA = 11;
  localparam int PORT_NOC_SIDE = 12;
  localparam int PORT_HRDATA = 13;
  localparam int MAX_WIDTH = 512;
  localparam int BIT_LINES = 16;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_GAPS = 12'h200;
  localparam logic [11:0] FLIT_TAG = 12'hA5C;

  // clocks, resets and ports
  logic         core_clk;
  logic         hclk;
  logic         core_rst_n;
  logic         hresetn;

  logic [LINKS-1:0]        lnk_vld;
  logic [LINKS-1:0]        lnk_sof;
  logic [LINKS-1:0][63:0]  lnk_data;
  wire  [LINKS-1:0][7:0]   lnk_crd;

  wire          noc_vld;
  logic         noc_rdy;
  wire  [511:0] noc_data;
  wire  [31:0]  noc_side;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  // check state
  string        port_name [PORTS];
  int           port_width [PORTS];
  int           samples [PORTS];
  int           bad_count [PORTS][MAX_WIDTH];
  realtime      first_bad [PORTS][MAX_WIDTH];
  int           first_phase [PORTS][MAX_WIDTH];
  bit           first_is_z [PORTS][MAX_WIDTH];
  string        phase_name [5];
  int           phase;
  bit           core_checking;
  bit           fabric_checking;
  int           failures;
  int           core_cycles;
  int           hclk_cycles;
  int           core_edges_in_reset;
  int           hclk_edges_in_reset;

  rsq_top u_dut (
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

  // Run both clocks, hclk with an offset
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.445 core_clk = 1'b1;
      #0.444 core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.31;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // Record unknown bits of one port sample
  task automatic sample(int port, logic [MAX_WIDTH-1:0] value);
    bit reported;
    reported = 0;
    samples[port]++;
    for (int b = 0; b < port_width[port]; b++) begin
      if (value[b] === 1'bx || value[b] === 1'bz) begin
        if (bad_count[port][b] == 0) begin
          first_bad[port][b] = $realtime;
          first_phase[port][b] = phase;
          first_is_z[port][b] = (value[b] === 1'bz);
          if (!reported) begin
            $display("four_state_reset_tb: %s on %s[%0d] at %0.3f ns (%s)",
                     (value[b] === 1'bz) ? "Z" : "X", port_name[port], b, $realtime, phase_name[phase]);
            reported = 1;
          end
        end
        bad_count[port][b]++;
      end
    end
  endtask

  function automatic bit known(logic [MAX_WIDTH-1:0] value, int width);
    for (int b = 0; b < width; b++) begin
      if (value[b] === 1'bx || value[b] === 1'bz) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Count the clock edges that each reset spans
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      hclk_edges_in_reset++;
    end
  end

  // Sample the core-domain outputs in mid-cycle, the payload and sideband only while noc_vld is high
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      for (int l = 0; l < LINKS; l++) begin
        sample(l, lnk_crd[l]);
      end
      sample(PORT_NOC_VLD, noc_vld);
      if (noc_vld === 1'b1) begin
        sample(PORT_NOC_DATA, noc_data);
        sample(PORT_NOC_SIDE, noc_side);
      end
    end
  end

  // Sample the fabric-domain outputs in mid-cycle
  always @(negedge hclk) begin
    if (fabric_checking) begin
      hclk_cycles++;
      sample(PORT_HREADYOUT, hreadyout);
      sample(PORT_HRESP, hresp);
    end
  end

  // Run one single-word AHB-Lite transfer, driven 100 ps after the edge
  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;

    // wait out the data phase, reading the response in mid-cycle
    waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge hclk);
    end
    if (hreadyout !== 1'b1) begin
      $display("four_state_reset_tb: FAIL transfer to 0x%03h did not complete in 64 hclk cycles (hreadyout %b)", addr, hreadyout);
      failures++;
    end
    if (!write) begin
      sample(PORT_HRDATA, hrdata);
    end
    if (hresp !== 1'b0) begin
      $display("four_state_reset_tb: FAIL transfer to 0x%03h ended with hresp %b", addr, hresp);
      failures++;
    end
    rdata = hrdata;
    @(posedge hclk);
    #0.1;
    hwdata = 32'h0;
  endtask

  // Compute the flit CRC-32 as zlib does
  function automatic logic [31:0] flit_crc(logic [543:0] stream);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 68; i++) begin
      crc = crc ^ {24'h0, stream[8 * i +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Number each payload word
  function automatic logic [511:0] flit_payload();
    logic [511:0] payload;
    for (int k = 0; k < 8; k++) begin
      payload[64 * k +: 64] = {32'hC0DE_0000 | k, 32'h0F1E_2D3C ^ (k * 32'h0101_0101)};
    end
    return payload;
  endfunction

  // Wait for a credit, then send one flit with global sequence 0 on link 0
  task automatic send_flit(logic [511:0] payload);
    logic [31:0]  header;
    logic [543:0] stream;
    logic [31:0]  crc;
    int waits;

    header = {FLIT_TAG, 8'h00, 12'h000};
    stream = {payload, header};
    crc = flit_crc(stream);

    waits = 0;
    @(negedge core_clk);
    while (lnk_crd[0] === 8'h00 && waits < 200) begin
      waits++;
      @(negedge core_clk);
    end
    if (lnk_crd[0] === 8'h00) begin
      $display("four_state_reset_tb: FAIL link 0 granted no credit within 200 core_clk cycles of its enable");
      failures++;
      return;
    end
    $display("four_state_reset_tb: link 0 granted %0d credits at %0.3f ns", lnk_crd[0], $realtime);

    for (int b = 0; b < 9; b++) begin
      @(posedge core_clk);
      #0.1;
      lnk_vld[0] = 1'b1;
      lnk_sof[0] = (b == 0);
      lnk_data[0] = (b < 8) ? stream[64 * b +: 64] : {crc, stream[543:512]};
    end
    @(posedge core_clk);
    #0.1;
    lnk_vld[0] = 1'b0;
    lnk_sof[0] = 1'b0;
    lnk_data[0] = 64'h0;
  endtask

  // Wait for the flit on the NoC stream and compare it with what was sent
  task automatic expect_release(logic [511:0] payload);
    logic [31:0] side;
    int waits;
    side = {5'b0, FLIT_TAG, 3'd0, 12'h000};
    waits = 0;
    @(negedge core_clk);
    while (noc_vld !== 1'b1 && waits < 400) begin
      waits++;
      @(negedge core_clk);
    end
    if (noc_vld !== 1'b1) begin
      $display("four_state_reset_tb: FAIL no release on the NoC stream within 400 core_clk cycles, so the payload was not checked");
      failures++;
      return;
    end
    $display("four_state_reset_tb: flit released at %0.3f ns, noc_side %08h", $realtime, noc_side);
    if (noc_data !== payload || noc_side !== side) begin
      $display("four_state_reset_tb: FAIL released flit differs from the one sent (noc_side %08h, expected %08h)", noc_side, side);
      failures++;
    end
  endtask

  // Print the unknown bits of every port
  task automatic report();
    int ports_bad;
    ports_bad = 0;
    $display("four_state_reset_tb: %-10s %5s %7s %s", "port", "width", "samples", "unknown bits");
    for (int p = 0; p < PORTS; p++) begin
      int bits_bad;
      bits_bad = 0;
      for (int b = 0; b < port_width[p]; b++) begin
        if (bad_count[p][b] > 0) begin
          bits_bad++;
        end
      end
      $display("four_state_reset_tb: %-10s %5d %7d %0d", port_name[p], port_width[p], samples[p], bits_bad);
      if (bits_bad > 0) begin
        ports_bad++;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      int lines;
      int rest;
      lines = 0;
      rest = 0;
      for (int b = 0; b < port_width[p]; b++) begin
        if (bad_count[p][b] > 0 && lines < BIT_LINES) begin
          $display("four_state_reset_tb: %s[%0d] %s from %0.3f ns (%s), in %0d of %0d samples",
                   port_name[p], b, first_is_z[p][b] ? "Z" : "X", first_bad[p][b],
                   phase_name[first_phase[p][b]], bad_count[p][b], samples[p]);
          lines++;
        end else if (bad_count[p][b] > 0) begin
          rest++;
        end
      end
      if (rest > 0) begin
        $display("four_state_reset_tb: %s and %0d more unknown bits", port_name[p], rest);
      end
    end
    failures += ports_bad;
  endtask

  // Test sequence
  initial begin
    logic [31:0] rdata;
    logic [511:0] payload;

    for (int l = 0; l < LINKS; l++) begin
      port_name[l] = $sformatf("lnk%0d_crd", l);
      port_width[l] = 8;
    end
    port_name[PORT_NOC_VLD] = "noc_vld";
    port_width[PORT_NOC_VLD] = 1;
    port_name[PORT_HREADYOUT] = "hreadyout";
    port_width[PORT_HREADYOUT] = 1;
    port_name[PORT_HRESP] = "hresp";
    port_width[PORT_HRESP] = 1;
    port_name[PORT_NOC_DATA] = "noc_data";
    port_width[PORT_NOC_DATA] = 512;
    port_name[PORT_NOC_SIDE] = "noc_side";
    port_width[PORT_NOC_SIDE] = 32;
    port_name[PORT_HRDATA] = "hrdata";
    port_width[PORT_HRDATA] = 32;
    phase_name[0] = "reset";
    phase_name[1] = "idle";
    phase_name[2] = "register reads";
    phase_name[3] = "one flit";
    phase_name[4] = "drain";
    phase = 0;
    failures = 0;
    core_checking = 0;
    fabric_checking = 0;

    // Hold every input at its idle value and assert both resets
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    lnk_vld = '0;
    lnk_sof = '0;
    lnk_data = '0;
    noc_rdy = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("four_state_reset_tb: resets asserted, core_rst_n for %0d core_clk cycles, hresetn for %0d hclk cycles",
             CORE_RESET_CYCLES, HRESET_CYCLES);

    // Check that the outputs start unknown
    #0.2;
    $display("four_state_reset_tb: at %0.3f ns noc_vld %b, lnk0_crd %b, hreadyout %b, hresp %b",
             $realtime, noc_vld, lnk_crd[0], hreadyout, hresp);
    if (known(noc_vld, 1) && known(lnk_crd, LINKS * 8) && known(hreadyout, 1) && known(hresp, 1)) begin
      $display("four_state_reset_tb: FAIL every control output was known before the first clock edge, so the start state was not unknown");
      failures++;
    end

    // Release each reset after its minimum length, checking each domain from its own release
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD - 0.2);
        core_rst_n = 1'b1;
        $display("four_state_reset_tb: core_rst_n released at %0.3f ns after %0d core_clk edges",
                 $realtime, core_edges_in_reset);
        @(posedge core_clk);
        core_checking = 1;
      end
      begin
        #(HRESET_CYCLES * HCLK_PERIOD - 0.2);
        hresetn = 1'b1;
        $display("four_state_reset_tb: hresetn released at %0.3f ns after %0d hclk edges",
                 $realtime, hclk_edges_in_reset);
        @(posedge hclk);
        fabric_checking = 1;
      end
    join
    phase = 1;

    // Idle with the NoC not ready, so that no handshake clears the stream state
    repeat (IDLE_HCLK_CYCLES) @(posedge hclk);
    $display("four_state_reset_tb: idle done at %0.3f ns, %0d core_clk and %0d hclk cycles checked",
             $realtime, core_cycles, hclk_cycles);

    // Read a register, the status and a counter snapshot
    phase = 2;
    ahb_transfer(1'b0, ADDR_CTRL, 32'h0, rdata);
    $display("four_state_reset_tb: CTRL reads %08h", rdata);
    ahb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata);
    $display("four_state_reset_tb: STATUS reads %08h", rdata);
    ahb_transfer(1'b0, ADDR_GAPS, 32'h0, rdata);
    $display("four_state_reset_tb: GAPS reads %08h", rdata);

    // Enable link 0 alone and pass one flit to the NoC stream
    phase = 3;
    noc_rdy = 1'b1;
    ahb_transfer(1'b1, ADDR_CTRL, 32'h0000_0101, rdata);
    payload = flit_payload();
    fork
      send_flit(payload);
      expect_release(payload);
    join
    phase = 4;
    repeat (DRAIN_CORE_CYCLES) @(posedge core_clk);
    $display("four_state_reset_tb: done at %0.3f ns, %0d core_clk and %0d hclk cycles checked",
             $realtime, core_cycles, hclk_cycles);

    report();
    if (samples[PORT_NOC_DATA] == 0 || samples[PORT_HRDATA] == 0) begin
      $display("four_state_reset_tb: FAIL the payload or read data was never sampled");
      failures++;
    end
    if (failures == 0) begin
      $display("four_state_reset_tb: RESULT PASS");
    end else begin
      $display("four_state_reset_tb: RESULT FAIL %0d", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("four_state_reset_tb: RESULT FAIL time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
