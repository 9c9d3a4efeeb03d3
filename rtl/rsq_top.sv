// Resequencer top level

module rsq_top
  import rsq_pkg::PREFETCH_DEPTH, rsq_pkg::BEAT_W, rsq_pkg::CRD_W, rsq_pkg::HDR_W, rsq_pkg::HEAD_W,
         rsq_pkg::PAYLOAD_W, rsq_pkg::SEQ_W, rsq_pkg::SEQ_LSB, rsq_pkg::TAG_W, rsq_pkg::TAG_LSB,
         rsq_pkg::STAT_W, rsq_pkg::STAT_PAY_COR, rsq_pkg::STAT_PAY_UNC, rsq_pkg::STAT_HDR_COR,
         rsq_pkg::STAT_LSEQ;
#(
  parameter int SPINE_STAGES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         lnk0_vld,
  input  logic         lnk0_sof,
  input  logic [63:0]  lnk0_data,
  output logic [7:0]   lnk0_crd,

  input  logic         lnk1_vld,
  input  logic         lnk1_sof,
  input  logic [63:0]  lnk1_data,
  output logic [7:0]   lnk1_crd,

  input  logic         lnk2_vld,
  input  logic         lnk2_sof,
  input  logic [63:0]  lnk2_data,
  output logic [7:0]   lnk2_crd,

  input  logic         lnk3_vld,
  input  logic         lnk3_sof,
  input  logic [63:0]  lnk3_data,
  output logic [7:0]   lnk3_crd,

  input  logic         lnk4_vld,
  input  logic         lnk4_sof,
  input  logic [63:0]  lnk4_data,
  output logic [7:0]   lnk4_crd,

  input  logic         lnk5_vld,
  input  logic         lnk5_sof,
  input  logic [63:0]  lnk5_data,
  output logic [7:0]   lnk5_crd,

  input  logic         lnk6_vld,
  input  logic         lnk6_sof,
  input  logic [63:0]  lnk6_data,
  output logic [7:0]   lnk6_crd,

  input  logic         lnk7_vld,
  input  logic         lnk7_sof,
  input  logic [63:0]  lnk7_data,
  output logic [7:0]   lnk7_crd,

  output logic         noc_vld,
  input  logic         noc_rdy,
  output logic [511:0] noc_data,
  output logic [31:0]  noc_side,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int LINKS = 8;
  localparam int ROWS = 4;
  localparam int WINDOW = PREFETCH_DEPTH;
  localparam int QUEUE_DEPTH = 6 + SPINE_STAGES;
  localparam int FREE_W = $clog2(QUEUE_DEPTH + 1);
  localparam int BUS_W = STAT_W + PAYLOAD_W + TAG_W + SEQ_W;
  localparam int ENTRY_W = PAYLOAD_W + 32;

  // link ports as arrays
  logic [LINKS-1:0]                        lnk_vld;
  logic [LINKS-1:0]                        lnk_sof;
  logic [LINKS-1:0][BEAT_W-1:0]            lnk_data;
  logic [LINKS-1:0][CRD_W-1:0]             lnk_crd;

  // resets
  logic                                    core_sync_n;
  logic                                    hrst_n;
  logic [ROWS-1:0]                         row_rst_q1;
  logic [ROWS-1:0]                         row_rst_n;
  logic                                    spine_rst_q1;
  logic                                    spine_rst_n;
  logic                                    core_status;

  // partition clocks
  logic [LINKS-1:0]                        link_clk;
  logic [LINKS-1:0]                        link_active;
  logic [LINKS-1:0]                        link_clk_en;
  logic [LINKS-1:0][3:0]                   idle_count;

  // partition spine edge
  logic [LINKS-1:0][WINDOW-1:0]            head_vld;
  logic [LINKS-1:0][WINDOW-1:0][SEQ_W-1:0] head_seq;
  logic [LINKS-1:0][WINDOW-1:0]            head_bad;
  logic [LINKS-1:0]                        head_held;
  logic [LINKS-1:0][HEAD_W-1:0]            head_data;
  logic [LINKS-1:0][STAT_W-1:0]            head_stat;
  logic [LINKS-1:0][BUS_W-1:0]             head_bus;
  logic [LINKS-1:0]                        evt_crc;
  logic [LINKS-1:0]                        evt_lseq;
  logic [LINKS-1:0]                        evt_ovf;
  logic [LINKS-1:0]                        evt_cor;
  logic [LINKS-1:0]                        evt_unc;
  logic [LINKS-1:0][4:0]                   link_event;
  logic [LINKS-1:0]                        link_scan_out;

  // configuration, fabric and core copies
  logic                                    core_in_reset;
  logic                                    cfg_write;
  logic                                    cfg_busy;
  logic [LINKS-1:0]                        fabric_en;
  logic [LINKS-1:0]                        fabric_stripe;
  logic [7:0]                              fabric_pool;
  logic [15:0]                             fabric_timeout;
  logic [SEQ_W-1:0]                        fabric_start;
  logic [LINKS-1:0]                        cfg_en;
  logic [LINKS-1:0]                        cfg_stripe;
  logic [7:0]                              cfg_pool;
  logic [15:0]                             cfg_timeout;
  logic [SEQ_W-1:0]                        cfg_start;

  // counter read
  logic                                    cnt_req;
  logic [6:0]                              cnt_index;
  logic                                    cnt_ack;
  logic [15:0]                             cnt_data;

  // merge and head path
  logic [LINKS-1:0]                        rel;
  logic                                    take;
  logic [LINKS-1:0]                        take_sel;
  logic [2:0]                              take_link;
  logic                                    take_gap;
  logic                                    gap_event;
  logic                                    discard_event;
  logic [FREE_W-1:0]                       free_count;
  logic [LINKS-1:0]                        sel_q2;
  logic [LINKS-1:0]                        sel_q3;
  logic                                    push_q2;
  logic                                    push_q3;
  logic [2:0]                              link_q2;
  logic [2:0]                              link_q3;
  logic                                    gap_q2;
  logic                                    gap_q3;
  logic [ROWS:0][BUS_W-1:0]                chain;
  logic [PAYLOAD_W-1:0]                    north_payload;
  logic [TAG_W-1:0]                        north_tag;
  logic [SEQ_W-1:0]                        north_seq;
  logic [STAT_W-1:0]                       north_stat;
  logic [31:0]                             north_side;
  logic [SPINE_STAGES:0]                   stage_push;
  logic [SPINE_STAGES:0][ENTRY_W-1:0]      stage_entry;

  // gather the link ports
  assign lnk_vld[0] = lnk0_vld;
  assign lnk_vld[1] = lnk1_vld;
  assign lnk_vld[2] = lnk2_vld;
  assign lnk_vld[3] = lnk3_vld;
  assign lnk_vld[4] = lnk4_vld;
  assign lnk_vld[5] = lnk5_vld;
  assign lnk_vld[6] = lnk6_vld;
  assign lnk_vld[7] = lnk7_vld;
  assign lnk_sof[0] = lnk0_sof;
  assign lnk_sof[1] = lnk1_sof;
  assign lnk_sof[2] = lnk2_sof;
  assign lnk_sof[3] = lnk3_sof;
  assign lnk_sof[4] = lnk4_sof;
  assign lnk_sof[5] = lnk5_sof;
  assign lnk_sof[6] = lnk6_sof;
  assign lnk_sof[7] = lnk7_sof;
  assign lnk_data[0] = lnk0_data;
  assign lnk_data[1] = lnk1_data;
  assign lnk_data[2] = lnk2_data;
  assign lnk_data[3] = lnk3_data;
  assign lnk_data[4] = lnk4_data;
  assign lnk_data[5] = lnk5_data;
  assign lnk_data[6] = lnk6_data;
  assign lnk_data[7] = lnk7_data;
  assign lnk0_crd = lnk_crd[0];
  assign lnk1_crd = lnk_crd[1];
  assign lnk2_crd = lnk_crd[2];
  assign lnk3_crd = lnk_crd[3];
  assign lnk4_crd = lnk_crd[4];
  assign lnk5_crd = lnk_crd[5];
  assign lnk6_crd = lnk_crd[6];
  assign lnk7_crd = lnk_crd[7];

  // synchronise both resets
  rsq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  rsq_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  // pipeline the core reset, one copy for each row and one for the spine logic
  always_ff @(posedge core_clk) begin
    row_rst_q1 <= {ROWS{core_sync_n}};
    row_rst_n <= row_rst_q1;
    spine_rst_q1 <= core_sync_n;
    spine_rst_n <= spine_rst_q1;
  end

  // report the core reset to the fabric side
  always_ff @(posedge core_clk) begin
    core_status <= ~spine_rst_n;
  end

  // gate each partition clock once its link is disabled and idle
  // The link ports do not reach the spine. Over a partition the top has only
  // vertical M7, so lnkN_vld could not cross it to the gate, and its path to
  // the gate's enable missed setup by 86 ps (run T3). A stopped partition
  // therefore ignores its link, which only a transmitter that breaks the
  // disable rule can drive.
  for (genvar l = 0; l < LINKS; l++) begin : g_link_clock
    assign link_active[l] = cfg_en[l] | head_held[l] | rel[l];
    assign link_clk_en[l] = (idle_count[l] != '0);

    always_ff @(posedge core_clk) begin
      if (!row_rst_n[l / 2]) begin
        idle_count[l] <= '1;
      end else if (link_active[l]) begin
        idle_count[l] <= '1;
      end else if (idle_count[l] != '0) begin
        idle_count[l] <= idle_count[l] - 4'd1;
      end
    end

    rsq_clock_gate u_link_gate (
      .clk     (core_clk),
      .en      (link_clk_en[l]),
      .test_en (scan_en),
      .gclk    (link_clk[l])
    );
  end

  // link partitions, west column even and east column odd, row 1 north
  rsq_link u_link0 (
    .core_clk  (link_clk[0]),
    .rst_n     (row_rst_n[0]),
    .lnk_vld   (lnk_vld[0]),
    .lnk_sof   (lnk_sof[0]),
    .lnk_data  (lnk_data[0]),
    .lnk_crd   (lnk_crd[0]),
    .cfg_en    (cfg_en[0]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[0]),
    .head_seq  (head_seq[0]),
    .head_bad  (head_bad[0]),
    .head_held (head_held[0]),
    .rel       (rel[0]),
    .head_data (head_data[0]),
    .head_stat (head_stat[0]),
    .evt_crc   (evt_crc[0]),
    .evt_lseq  (evt_lseq[0]),
    .evt_ovf   (evt_ovf[0]),
    .evt_cor   (evt_cor[0]),
    .evt_unc   (evt_unc[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0]),
    .scan_out  (link_scan_out[0])
  );

  rsq_link u_link1 (
    .core_clk  (link_clk[1]),
    .rst_n     (row_rst_n[0]),
    .lnk_vld   (lnk_vld[1]),
    .lnk_sof   (lnk_sof[1]),
    .lnk_data  (lnk_data[1]),
    .lnk_crd   (lnk_crd[1]),
    .cfg_en    (cfg_en[1]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[1]),
    .head_seq  (head_seq[1]),
    .head_bad  (head_bad[1]),
    .head_held (head_held[1]),
    .rel       (rel[1]),
    .head_data (head_data[1]),
    .head_stat (head_stat[1]),
    .evt_crc   (evt_crc[1]),
    .evt_lseq  (evt_lseq[1]),
    .evt_ovf   (evt_ovf[1]),
    .evt_cor   (evt_cor[1]),
    .evt_unc   (evt_unc[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1]),
    .scan_out  (link_scan_out[1])
  );

  rsq_link u_link2 (
    .core_clk  (link_clk[2]),
    .rst_n     (row_rst_n[1]),
    .lnk_vld   (lnk_vld[2]),
    .lnk_sof   (lnk_sof[2]),
    .lnk_data  (lnk_data[2]),
    .lnk_crd   (lnk_crd[2]),
    .cfg_en    (cfg_en[2]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[2]),
    .head_seq  (head_seq[2]),
    .head_bad  (head_bad[2]),
    .head_held (head_held[2]),
    .rel       (rel[2]),
    .head_data (head_data[2]),
    .head_stat (head_stat[2]),
    .evt_crc   (evt_crc[2]),
    .evt_lseq  (evt_lseq[2]),
    .evt_ovf   (evt_ovf[2]),
    .evt_cor   (evt_cor[2]),
    .evt_unc   (evt_unc[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2]),
    .scan_out  (link_scan_out[2])
  );

  rsq_link u_link3 (
    .core_clk  (link_clk[3]),
    .rst_n     (row_rst_n[1]),
    .lnk_vld   (lnk_vld[3]),
    .lnk_sof   (lnk_sof[3]),
    .lnk_data  (lnk_data[3]),
    .lnk_crd   (lnk_crd[3]),
    .cfg_en    (cfg_en[3]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[3]),
    .head_seq  (head_seq[3]),
    .head_bad  (head_bad[3]),
    .head_held (head_held[3]),
    .rel       (rel[3]),
    .head_data (head_data[3]),
    .head_stat (head_stat[3]),
    .evt_crc   (evt_crc[3]),
    .evt_lseq  (evt_lseq[3]),
    .evt_ovf   (evt_ovf[3]),
    .evt_cor   (evt_cor[3]),
    .evt_unc   (evt_unc[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3]),
    .scan_out  (link_scan_out[3])
  );

  rsq_link u_link4 (
    .core_clk  (link_clk[4]),
    .rst_n     (row_rst_n[2]),
    .lnk_vld   (lnk_vld[4]),
    .lnk_sof   (lnk_sof[4]),
    .lnk_data  (lnk_data[4]),
    .lnk_crd   (lnk_crd[4]),
    .cfg_en    (cfg_en[4]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[4]),
    .head_seq  (head_seq[4]),
    .head_bad  (head_bad[4]),
    .head_held (head_held[4]),
    .rel       (rel[4]),
    .head_data (head_data[4]),
    .head_stat (head_stat[4]),
    .evt_crc   (evt_crc[4]),
    .evt_lseq  (evt_lseq[4]),
    .evt_ovf   (evt_ovf[4]),
    .evt_cor   (evt_cor[4]),
    .evt_unc   (evt_unc[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[4]),
    .scan_out  (link_scan_out[4])
  );

  rsq_link u_link5 (
    .core_clk  (link_clk[5]),
    .rst_n     (row_rst_n[2]),
    .lnk_vld   (lnk_vld[5]),
    .lnk_sof   (lnk_sof[5]),
    .lnk_data  (lnk_data[5]),
    .lnk_crd   (lnk_crd[5]),
    .cfg_en    (cfg_en[5]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[5]),
    .head_seq  (head_seq[5]),
    .head_bad  (head_bad[5]),
    .head_held (head_held[5]),
    .rel       (rel[5]),
    .head_data (head_data[5]),
    .head_stat (head_stat[5]),
    .evt_crc   (evt_crc[5]),
    .evt_lseq  (evt_lseq[5]),
    .evt_ovf   (evt_ovf[5]),
    .evt_cor   (evt_cor[5]),
    .evt_unc   (evt_unc[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5]),
    .scan_out  (link_scan_out[5])
  );

  rsq_link u_link6 (
    .core_clk  (link_clk[6]),
    .rst_n     (row_rst_n[3]),
    .lnk_vld   (lnk_vld[6]),
    .lnk_sof   (lnk_sof[6]),
    .lnk_data  (lnk_data[6]),
    .lnk_crd   (lnk_crd[6]),
    .cfg_en    (cfg_en[6]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[6]),
    .head_seq  (head_seq[6]),
    .head_bad  (head_bad[6]),
    .head_held (head_held[6]),
    .rel       (rel[6]),
    .head_data (head_data[6]),
    .head_stat (head_stat[6]),
    .evt_crc   (evt_crc[6]),
    .evt_lseq  (evt_lseq[6]),
    .evt_ovf   (evt_ovf[6]),
    .evt_cor   (evt_cor[6]),
    .evt_unc   (evt_unc[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[6]),
    .scan_out  (link_scan_out[6])
  );

  rsq_link u_link7 (
    .core_clk  (link_clk[7]),
    .rst_n     (row_rst_n[3]),
    .lnk_vld   (lnk_vld[7]),
    .lnk_sof   (lnk_sof[7]),
    .lnk_data  (lnk_data[7]),
    .lnk_crd   (lnk_crd[7]),
    .cfg_en    (cfg_en[7]),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld[7]),
    .head_seq  (head_seq[7]),
    .head_bad  (head_bad[7]),
    .head_held (head_held[7]),
    .rel       (rel[7]),
    .head_data (head_data[7]),
    .head_stat (head_stat[7]),
    .evt_crc   (evt_crc[7]),
    .evt_lseq  (evt_lseq[7]),
    .evt_ovf   (evt_ovf[7]),
    .evt_cor   (evt_cor[7]),
    .evt_unc   (evt_unc[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7]),
    .scan_out  (link_scan_out[7])
  );

  // top chains are stitched in layout
  assign scan_out = {2'b00, link_scan_out};

  // release merge
  rsq_merge #(
    .WINDOW (WINDOW),
    .LINKS  (LINKS),
    .CNT_W  (FREE_W)
  ) u_merge (
    .clk           (core_clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .head_vld      (head_vld),
    .head_seq      (head_seq),
    .head_bad      (head_bad),
    .head_held     (head_held),
    .cfg_en        (cfg_en),
    .cfg_stripe    (cfg_stripe),
    .cfg_timeout   (cfg_timeout),
    .cfg_start     (cfg_start),
    .free_count    (free_count),
    .rel           (rel),
    .take          (take),
    .take_sel      (take_sel),
    .take_link     (take_link),
    .take_gap      (take_gap),
    .gap_event     (gap_event),
    .discard_event (discard_event)
  );

  // delay the release to the cycle its head reaches the spine
  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      sel_q2 <= '0;
      sel_q3 <= '0;
      push_q2 <= 1'b0;
      push_q3 <= 1'b0;
    end else begin
      sel_q2 <= take_sel;
      sel_q3 <= sel_q2;
      push_q2 <= take;
      push_q3 <= push_q2;
    end
  end

  always_ff @(posedge core_clk) begin
    link_q2 <= take_link;
    link_q3 <= link_q2;
    gap_q2 <= take_gap;
    gap_q3 <= gap_q2;
  end

  // AND-OR the released head onto the chain, from the south row to the north row; the link sequence stays behind
  for (genvar l = 0; l < LINKS; l++) begin : g_head_bus
    assign head_bus[l] = {head_stat[l], head_data[l][HEAD_W-1:HDR_W], head_data[l][TAG_LSB +: TAG_W], head_data[l][SEQ_LSB +: SEQ_W]};
  end

  assign chain[ROWS] = '0;

  rsq_head_mux #(
    .WIDTH (BUS_W)
  ) u_head_mux_row1 (
    .chain_in  (chain[1]),
    .west_sel  (sel_q3[0]),
    .west_head (head_bus[0]),
    .east_sel  (sel_q3[1]),
    .east_head (head_bus[1]),
    .chain_out (chain[0])
  );

  rsq_head_mux #(
    .WIDTH (BUS_W)
  ) u_head_mux_row2 (
    .chain_in  (chain[2]),
    .west_sel  (sel_q3[2]),
    .west_head (head_bus[2]),
    .east_sel  (sel_q3[3]),
    .east_head (head_bus[3]),
    .chain_out (chain[1])
  );

  rsq_head_mux #(
    .WIDTH (BUS_W)
  ) u_head_mux_row3 (
    .chain_in  (chain[3]),
    .west_sel  (sel_q3[4]),
    .west_head (head_bus[4]),
    .east_sel  (sel_q3[5]),
    .east_head (head_bus[5]),
    .chain_out (chain[2])
  );

  rsq_head_mux #(
    .WIDTH (BUS_W)
  ) u_head_mux_row4 (
    .chain_in  (chain[4]),
    .west_sel  (sel_q3[6]),
    .west_head (head_bus[6]),
    .east_sel  (sel_q3[7]),
    .east_head (head_bus[7]),
    .chain_out (chain[3])
  );

  // build the sideband at the north end
  assign {north_stat, north_payload, north_tag, north_seq} = chain[0];
  assign north_side[11:0] = north_seq;
  assign north_side[14:12] = link_q3;
  assign north_side[26:15] = north_tag;
  assign north_side[27] = north_stat[STAT_PAY_COR];
  assign north_side[28] = north_stat[STAT_PAY_UNC];
  assign north_side[29] = north_stat[STAT_HDR_COR];
  assign north_side[30] = north_stat[STAT_LSEQ];
  assign north_side[31] = gap_q3;

  // optional spine stages on the head path, each one also deepens the queue
  assign stage_push[0] = push_q3;
  assign stage_entry[0] = {north_side, north_payload};

  // Each stage keeps its register in its own block and drives the next
  // element by a continuous assignment. Icarus refuses a packed array that
  // is driven both ways, which the four-state reset run found.
  for (genvar s = 0; s < SPINE_STAGES; s++) begin : g_spine_stage
    logic               stage_clk;
    logic               push;
    logic [ENTRY_W-1:0] entry;

    rsq_clock_gate u_stage_gate (
      .clk     (core_clk),
      .en      (stage_push[s]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry <= stage_entry[s];
    end

    always_ff @(posedge core_clk) begin
      if (!spine_rst_n) begin
        push <= 1'b0;
      end else begin
        push <= stage_push[s];
      end
    end

    assign stage_push[s + 1] = push;
    assign stage_entry[s + 1] = entry;
  end

  // output queue
  rsq_noc_out #(
    .DEPTH  (QUEUE_DEPTH),
    .DATA_W (PAYLOAD_W),
    .SIDE_W (32)
  ) u_noc_out (
    .clk        (core_clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .push       (stage_push[SPINE_STAGES]),
    .push_data  (stage_entry[SPINE_STAGES][PAYLOAD_W-1:0]),
    .push_side  (stage_entry[SPINE_STAGES][ENTRY_W-1:PAYLOAD_W]),
    .reserve    (take),
    .free_count (free_count),
    .noc_vld    (noc_vld),
    .noc_rdy    (noc_rdy),
    .noc_data   (noc_data),
    .noc_side   (noc_side)
  );

  // error counters
  for (genvar l = 0; l < LINKS; l++) begin : g_event
    assign link_event[l] = {evt_unc[l], evt_cor[l], evt_ovf[l], evt_lseq[l], evt_crc[l]};
  end

  rsq_err_count #(
    .LINKS (LINKS)
  ) u_err_count (
    .clk           (core_clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .link_event    (link_event),
    .gap_event     (gap_event),
    .discard_event (discard_event),
    .req           (cnt_req),
    .index         (cnt_index),
    .ack           (cnt_ack),
    .snapshot      (cnt_data)
  );

  // AHB-Lite registers
  rsq_ahb_regs #(
    .LINKS (LINKS)
  ) u_ahb_regs (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .core_status   (core_status),
    .core_in_reset (core_in_reset),
    .cfg_busy      (cfg_busy),
    .cfg_write     (cfg_write),
    .ctrl_en       (fabric_en),
    .ctrl_stripe   (fabric_stripe),
    .pool          (fabric_pool),
    .gap_timeout   (fabric_timeout),
    .start_seq     (fabric_start),
    .cnt_req       (cnt_req),
    .cnt_index     (cnt_index),
    .cnt_ack       (cnt_ack),
    .cnt_data      (cnt_data)
  );

  // configuration crossing
  rsq_cfg_sync #(
    .LINKS (LINKS)
  ) u_cfg_sync (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .core_clk       (core_clk),
    .core_rst_n     (spine_rst_n),
    .scan_en        (scan_en),
    .cfg_write      (cfg_write),
    .core_in_reset  (core_in_reset),
    .fabric_en      (fabric_en),
    .fabric_stripe  (fabric_stripe),
    .fabric_pool    (fabric_pool),
    .fabric_timeout (fabric_timeout),
    .fabric_start   (fabric_start),
    .busy           (cfg_busy),
    .core_en        (cfg_en),
    .core_stripe    (cfg_stripe),
    .core_pool      (cfg_pool),
    .core_timeout   (cfg_timeout),
    .core_start     (cfg_start)
  );

endmodule
