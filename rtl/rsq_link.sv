// Link partition

module rsq_link #(
  parameter int PREFETCH_DEPTH = rsq_pkg::PREFETCH_DEPTH
) (
  input  logic                                    core_clk,
  input  logic                                    rst_n,

  input  logic                                    lnk_vld,
  input  logic                                    lnk_sof,
  input  logic [rsq_pkg::BEAT_W-1:0]               lnk_data,
  output logic [rsq_pkg::CRD_W-1:0]                lnk_crd,

  input  logic                                    cfg_en,
  input  logic [rsq_pkg::CRD_W-1:0]                cfg_pool,

  output logic [PREFETCH_DEPTH-1:0]                head_vld,
  output logic [rsq_pkg::SEQ_W*PREFETCH_DEPTH-1:0] head_seq,
  output logic [PREFETCH_DEPTH-1:0]                head_bad,
  output logic                                    head_held,
  input  logic                                    rel,
  output logic [rsq_pkg::HEAD_W-1:0]               head_data,
  output logic [rsq_pkg::STAT_W-1:0]               head_stat,

  output logic                                    evt_crc,
  output logic                                    evt_lseq,
  output logic                                    evt_ovf,
  output logic                                    evt_cor,
  output logic                                    evt_unc,

  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic                                    scan_in,
  output logic                                    scan_out
);

  logic                                rst_q_n;
  logic                                datapath_en;
  logic                                datapath_clk;
  logic                                rx_busy;
  logic                                prefetch_busy;
  logic                                rel_q;
  logic                                cfg_en_q;
  logic [rsq_pkg::CRD_W-1:0]           cfg_pool_q;

  logic                                credit_held;
  logic                                enable_rise;
  logic                                enable_fall;
  logic                                flit_start;
  logic                                flit_drop;
  logic                                release_credited;

  logic                                hdr_wr;
  logic [rsq_pkg::HDR_W-1:0]           hdr_data;
  logic                                hdr_lseq_err;
  logic [rsq_pkg::ECC32_W-1:0]         hdr_check;
  logic                                word_wr;
  logic [rsq_pkg::WORDS-1:0]           word_sel;
  logic [rsq_pkg::BEAT_W-1:0]          word_data;
  logic [rsq_pkg::ECC64_W-1:0]         word_check;
  logic                                commit;

  logic                                slot_avail;
  logic                                rd_en;
  logic [rsq_pkg::RAW_W-1:0]           rd_data;

  // register the reset and the spine-side inputs at the boundary
  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      rel_q <= 1'b0;
      cfg_en_q <= 1'b0;
    end else begin
      rel_q <= rel;
      cfg_en_q <= cfg_en;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_pool_q <= cfg_pool;
  end

  // Gate every register that an idle link leaves unchanged. The enable
  // covers each cycle in which one of them can change: a reset, an enable
  // rising or falling, a release, a beat, a read in flight or a set event.
  assign datapath_en = ~rst_q_n | enable_rise | enable_fall | rel_q | rx_busy | prefetch_busy;

  rsq_clock_gate u_datapath_gate (
    .clk     (core_clk),
    .en      (datapath_en),
    .test_en (scan_en),
    .gclk    (datapath_clk)
  );

  // link receiver
  rsq_link_rx u_rx (
    .clk          (core_clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .lnk_vld      (lnk_vld),
    .lnk_sof      (lnk_sof),
    .lnk_data     (lnk_data),
    .credit_held  (credit_held),
    .enable_rise  (enable_rise),
    .enable_fall  (enable_fall),
    .flit_start   (flit_start),
    .flit_drop    (flit_drop),
    .hdr_wr       (hdr_wr),
    .hdr_data     (hdr_data),
    .hdr_lseq_err (hdr_lseq_err),
    .word_wr      (word_wr),
    .word_sel     (word_sel),
    .word_data    (word_data),
    .commit       (commit),
    .evt_crc      (evt_crc),
    .evt_lseq     (evt_lseq),
    .evt_ovf      (evt_ovf),
    .busy         (rx_busy)
  );

  // encode the header and each payload word
  rsq_secded_enc #(
    .DATA_W (rsq_pkg::HDR_W)
  ) u_hdr_enc (
    .data  (hdr_data),
    .check (hdr_check)
  );

  rsq_secded_enc #(
    .DATA_W (rsq_pkg::BEAT_W)
  ) u_word_enc (
    .data  (word_data),
    .check (word_check)
  );

  // skew buffer
  rsq_skew_buf u_skew_buf (
    .clk        (datapath_clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .hdr_wr     (hdr_wr),
    .hdr_entry  ({hdr_lseq_err, hdr_check, hdr_data}),
    .word_wr    (word_wr),
    .word_sel   (word_sel),
    .word_data  (word_data),
    .word_check (word_check),
    .commit     (commit),
    .slot_avail (slot_avail),
    .rd_en      (rd_en),
    .rd_data    (rd_data)
  );

  // head prefetch and release
  rsq_prefetch #(
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk        (datapath_clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .slot_avail (slot_avail),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .pop        (rel_q),
    .head_vld   (head_vld),
    .head_seq   (head_seq),
    .head_bad   (head_bad),
    .head_data  (head_data),
    .head_stat  (head_stat),
    .evt_cor    (evt_cor),
    .evt_unc    (evt_unc),
    .busy       (prefetch_busy)
  );

  // credit return
  rsq_credit u_credit (
    .clk              (core_clk),
    .rst_n            (rst_q_n),
    .enable           (cfg_en_q),
    .pool             (cfg_pool_q),
    .flit_start       (flit_start),
    .flit_drop        (flit_drop),
    .release_pop      (rel_q),
    .credit_held      (credit_held),
    .enable_rise      (enable_rise),
    .enable_fall      (enable_fall),
    .lnk_crd          (lnk_crd),
    .head_held        (head_held),
    .release_credited (release_credited)
  );

  // scan chain is stitched in layout
  assign scan_out = 1'b0;

  // Track releases still owed a credit and pay the oldest first. A release
  // enters at age 0, two cycles after its strobe at the rel pin, so age 3
  // is the limit of five cycles.
  logic [3:0]                          credit_owed;
  logic [3:0]                          credit_unpaid;

  always_comb begin
    int unsigned budget;
    budget = int'(lnk_crd);
    credit_unpaid = credit_owed;
    for (int age = 3; age >= 0; age--) begin
      if (credit_unpaid[age] && budget != 0) begin
        credit_unpaid[age] = 1'b0;
        budget = budget - 1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      credit_owed <= '0;
    end else begin
      credit_owed <= {credit_unpaid[2:0], release_credited};
    end
  end

  // Arm the checks after twelve cycles with both the reset pin and its
  // register low. Random start values in the reset pipeline give at most two
  // such cycles before the real reset arrives, and a minimum reset gives
  // fourteen, so the checks stay quiet until the spine has been reset too.
  logic [11:0]                         reset_run;
  logic                                check_off;

  always_ff @(posedge core_clk) begin
    if (!rst_n && !rst_q_n) begin
      reset_run <= {reset_run[10:0], 1'b1};
    end else if (reset_run != '1) begin
      reset_run <= '0;
    end
  end

  assign check_off = !rst_n || !rst_q_n || (reset_run != '1);

  assert property (@(posedge core_clk) disable iff (check_off) !credit_unpaid[3]);

  // the spine releases only a valid oldest head
  assert property (@(posedge core_clk) disable iff (check_off) !(rel && !head_vld[0]));
  assert property (@(posedge core_clk) disable iff (check_off) !(rel_q && !head_vld[0]));

  // prefetch depth accepted by the plan
  assert property (@(posedge core_clk) (PREFETCH_DEPTH >= 2) && (PREFETCH_DEPTH <= 4));

endmodule
